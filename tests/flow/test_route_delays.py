# ============================================================================
# test_route_delays.py : post-route delay table on routed designs
# ============================================================================
import os
import shutil
import subprocess

from flow_support import ROOT, FlowCase, run, write

DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]
SCRIPT = os.path.join(ROOT, "flow", "route_delays.py")

SMALL = """module small (input clk, input d, output q);
  reg held;
  always @(posedge clk) held <= d;
  assign q = held;
endmodule
"""

SMALL_PINS = """LOCATE COMP "clk" SITE "E13";
LOCATE COMP "d" SITE "D13";
LOCATE COMP "q" SITE "B13";
"""

RING = ["rtl/io/domain_reset.sv", "rtl/io/eclk_start.sv", "rtl/io/clock_plan.sv", "rtl/io/rx_lane_io.sv",
        "rtl/io/tx_lane_io.sv", "rtl/io/rgmii_io.sv", "rtl/top/orangery_top.sv",
        "tests/io_ring/l1t_core_standin.sv"]


class RouteDelaysTest(FlowCase):
    def setUp(self):
        super().setUp()
        for tool in ("yosys", "yosys-config", "nextpnr-ecp5"):
            self.assertIsNotNone(shutil.which(tool), tool + " is not installed")
        self.table = os.path.join(self.folder, "route_delays.txt")

    def route(self, netlist, pins):
        return run(["nextpnr-ecp5", *DEVICE, "--json", netlist, "--lpf", pins, "--seed", "1",
                    "--post-route", SCRIPT], timeout=900, env={"ROUTE_DELAYS": self.table})

    def test_design_without_the_interfaces_fails(self):
        source = write(self.folder, "small.v", SMALL)
        netlist = os.path.join(self.folder, "small.json")
        self.assertPasses(run(["yosys", "-q", "-p", "read_verilog %s; synth_ecp5 -top small -json %s"
                               % (source, netlist)], timeout=300))
        result = self.route(netlist, write(self.folder, "small.lpf", SMALL_PINS))
        self.assertFails(result, "route_delays: ")
        with open(self.table, encoding="utf-8") as handle:
            text = handle.read()
        self.assertIn("# error: reference: no cell clocks.left_pll", text)
        self.assertIn("# error: rgmii_rx: no pad for port rgmii_rxd[0]", text)

    # The board's I/O ring with the stand-in core of tests/io_ring
    def test_io_ring_passes(self):
        library = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
        netlist = os.path.join(self.folder, "ring.json")
        sources = " ".join(os.path.join(ROOT, path) for path in RING)
        self.assertPasses(run(["yosys", "-q", "-p",
                               "read_slang --empty-blackboxes -v %s/ecp5/cells_bb.v %s --top orangery_top; "
                               "synth_ecp5 -top orangery_top -nowidelut -json %s" % (library, sources, netlist)],
                              timeout=900, env={"TMPDIR": "/tmp"}))
        result = self.route(netlist, os.path.join(ROOT, "constraints", "orangery.lpf"))
        self.assertPasses(result)
        with open(self.table, encoding="utf-8") as handle:
            rows = [line.split() for line in handle if not line.startswith("#")]
        references = [row for row in rows if row[0] == "reference"]
        self.assertEqual([row[3:5] for row in references],
                         [["clocks.left_pll", "CLKI"], ["clocks.right_pll", "CLKI"]])
        self.assertEqual([row[6] for row in references], ["clocks.reference_buffer"] * 2)
        receive = [row for row in rows if row[0] == "rgmii_rx" and row[4] == "PADDI"]
        self.assertEqual(len(receive), 5)
        self.assertTrue(all(row[6:8] == ["39", "taps"] for row in receive), receive)
        self.assertEqual(len([row for row in rows if row[0] == "lane_rx" and row[4] == "ECLK"]), 30)
        self.assertEqual(len([row for row in rows if row[0] == "lane_tx" and row[4] == "ECLK"]), 8)
