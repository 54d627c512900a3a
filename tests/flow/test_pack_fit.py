# ============================================================================
# test_pack_fit.py : pack capacity check and the pack recipe
# ============================================================================
import os
import shutil

from flow_support import ROOT, FlowCase, python, run, write

TABLE = """Info: Packing IOs..
Info: Device utilisation:
Info: \t          TRELLIS_IO:       2/    365     0%
Info: \t              DP16KD:     114/    208    54%
Info: \t          MULT18X18D:     {mult}/    156    {percent}%
Info: \t          TRELLIS_FF:   35640/  83640    42%
Info: \t        TRELLIS_COMB:   64735/  83640    77%
Info: \t        TRELLIS_RAMW:    2595/  10455    24%

Info: Program finished normally.
"""

# Every MULT18X18D in a chain, so that none is shared or removed
OVERSIZED = """module oversized (input clk, output y);
  reg  [35:0] state = 36'h123456789;
  wire [35:0] product [0:159];
  assign product[0] = state[17:0] * state[35:18];
  genvar i;
  for (i = 1; i < 160; i = i + 1) begin : g
    assign product[i] = product[i-1][35:18] * (state[17:0] ^ i);
  end
  always @(posedge clk) state <= {state[34:0], ^product[159]};
  assign y = state[35];
endmodule
"""

PINS = """LOCATE COMP "clk" SITE "B17";
LOCATE COMP "y" SITE "A16";
"""


class PackFitTest(FlowCase):
    def check(self, text):
        return python("flow/pack_fit.py", write(self.folder, "log", text))

    def test_fitting_design_passes(self):
        result = self.check(TABLE.format(mult=134, percent=85))
        self.assertPasses(result)
        self.assertIn("MULT18X18D         134 /     156", result.stdout)

    def test_resource_over_capacity_fails(self):
        self.assertFails(self.check(TABLE.format(mult=160, percent=102)), "over capacity: MULT18X18D 160 of 156")

    def test_missing_table_fails(self):
        self.assertFails(self.check("Info: Packing IOs..\n"), "no 'Device utilisation' table")

    def test_unparsed_row_fails(self):
        text = TABLE.format(mult=134, percent=85).replace("54%", "54.0%")
        self.assertFails(self.check(text), "cannot parse utilisation line")

    def test_missing_resource_fails(self):
        lines = [line for line in TABLE.format(mult=134, percent=85).splitlines() if "TRELLIS_RAMW" not in line]
        self.assertFails(self.check("\n".join(lines) + "\n"), "utilisation table lacks TRELLIS_RAMW")

    def test_missing_log_fails(self):
        self.assertFails(python("flow/pack_fit.py", os.path.join(self.folder, "none")), "No such file")


class PackRecipeTest(FlowCase):
    # The recipe of the repository is run on a netlist that needs more
    # multipliers than the LFE5U-85F has, so nextpnr itself packs it happily.
    def test_oversized_netlist_fails_pack(self):
        for tool in ("yosys", "nextpnr-ecp5", "make"):
            self.assertIsNotNone(shutil.which(tool), tool + " is not installed")
        source = write(self.folder, "oversized.v", OVERSIZED)
        netlist = os.path.join(self.folder, "oversized.json")
        synthesis = run(["yosys", "-q", "-p", "read_verilog %s; synth_ecp5 -top oversized -json %s"
                         % (source, netlist)], timeout=300)
        self.assertPasses(synthesis)
        pins = write(self.folder, "oversized.lpf", PINS)
        result = run(["make", "-C", ROOT, "-o", netlist, "pack", "BUILD=" + os.path.join(self.folder, "build"),
                      "SYNTH_JSON=" + netlist, "LPF=" + pins], timeout=300)
        self.assertFails(result, "over capacity: MULT18X18D 160 of 156")
        with open(os.path.join(self.folder, "build", "pack", "log"), encoding="utf-8") as handle:
            self.assertIn("Device utilisation", handle.read())
