`timescale 1ns/1ps
// ============================================================================
// EHXPLLL.v : ideal PLL locked to CLKI
// ============================================================================

module EHXPLLL #(
    parameter         CLKI_DIV         = 1,
    parameter         CLKFB_DIV        = 1,
    parameter         CLKOP_DIV        = 8,
    parameter         CLKOS_DIV        = 8,
    parameter         CLKOS2_DIV       = 8,
    parameter         CLKOS3_DIV       = 8,
    parameter         CLKOP_ENABLE     = "ENABLED",
    parameter         CLKOS_ENABLE     = "DISABLED",
    parameter         CLKOS2_ENABLE    = "DISABLED",
    parameter         CLKOS3_ENABLE    = "DISABLED",
    parameter         CLKOP_CPHASE     = 0,
    parameter         CLKOS_CPHASE     = 0,
    parameter         CLKOS2_CPHASE    = 0,
    parameter         CLKOS3_CPHASE    = 0,
    parameter         CLKOP_FPHASE     = 0,
    parameter         CLKOS_FPHASE     = 0,
    parameter         CLKOS2_FPHASE    = 0,
    parameter         CLKOS3_FPHASE    = 0,
    parameter         FEEDBK_PATH      = "CLKOP",
    // verilator lint_off UNUSEDPARAM
    parameter         CLKOP_TRIM_POL   = "RISING",
    parameter         CLKOP_TRIM_DELAY = 0,
    parameter         CLKOS_TRIM_POL   = "RISING",
    parameter         CLKOS_TRIM_DELAY = 0,
    parameter         OUTDIVIDER_MUXA  = "DIVA",
    parameter         OUTDIVIDER_MUXB  = "DIVB",
    parameter         OUTDIVIDER_MUXC  = "DIVC",
    parameter         OUTDIVIDER_MUXD  = "DIVD",
    parameter         PLL_LOCK_MODE    = 0,
    parameter         PLL_LOCK_DELAY   = 200,
    parameter         STDBY_ENABLE     = "DISABLED",
    parameter         REFIN_RESET      = "DISABLED",
    parameter         SYNC_ENABLE      = "DISABLED",
    parameter         INT_LOCK_STICKY  = "ENABLED",
    parameter         DPHASE_SOURCE    = "DISABLED",
    parameter         PLLRST_ENA       = "DISABLED",
    parameter         INTFB_WAKE       = "DISABLED",
    // verilator lint_on UNUSEDPARAM

    // Simulation only
    parameter integer LOCK_CYCLES      = 32,
    parameter integer LOSS_CYCLES      = 3,
    parameter real    LOCK_TOLERANCE   = 0.005,
    parameter [3:0]   LATE_START       = 4'b0000
) (
    input  CLKI,
    // verilator lint_off UNUSEDSIGNAL
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    // verilator lint_on UNUSEDSIGNAL
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    // ------------------------------------------------------------------------
    // Output table
    // ------------------------------------------------------------------------

    function automatic integer divider(input integer index);
        case (index)
            0:       divider = CLKOP_DIV;
            1:       divider = CLKOS_DIV;
            2:       divider = CLKOS2_DIV;
            default: divider = CLKOS3_DIV;
        endcase
    endfunction

    // Programmed phase in eighths of a VCO cycle
    function automatic longint phase_eighths(input integer index);
        case (index)
            0:       phase_eighths = 8 * CLKOP_CPHASE  + CLKOP_FPHASE;
            1:       phase_eighths = 8 * CLKOS_CPHASE  + CLKOS_FPHASE;
            2:       phase_eighths = 8 * CLKOS2_CPHASE + CLKOS2_FPHASE;
            default: phase_eighths = 8 * CLKOS3_CPHASE + CLKOS3_FPHASE;
        endcase
    endfunction

    function automatic bit enabled(input integer index);
        case (index)
            0:       enabled = (CLKOP_ENABLE  == "ENABLED");
            1:       enabled = (CLKOS_ENABLE  == "ENABLED");
            2:       enabled = (CLKOS2_ENABLE == "ENABLED");
            default: enabled = (CLKOS3_ENABLE == "ENABLED");
        endcase
    endfunction

    // verilator lint_off WIDTHEXPAND
    localparam integer FEEDBACK =
        (FEEDBK_PATH == "CLKOP"  || FEEDBK_PATH == "INT_OP")  ? 0 :
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : -1;
    // verilator lint_on WIDTHEXPAND

    localparam integer FEEDBACK_INDEX = (FEEDBACK < 0) ? 0 : FEEDBACK;
    localparam integer FEEDBACK_DIV   = divider(FEEDBACK_INDEX);

    // VCO cycles per phase detector cycle
    localparam integer VCO_PER_PFD = CLKFB_DIV * FEEDBACK_DIV;

    // ------------------------------------------------------------------------
    // Loop state
    // ------------------------------------------------------------------------

    reg        locked;
    reg        running;
    integer    epoch;
    reg  [3:0] late_mask;
    reg        lock_held;

    real       last_edge;
    real       reference_period;
    real       vco_period;
    real       anchor_time;
    longint    anchor_cycle;
    integer    stable_edges;
    integer    pfd_edges;
    reg        seen_edge;
    event      lock_acquired;

    wire       held = (RST === 1'b1) ||
                      (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

    initial begin
        if (FEEDBACK < 0)
            $fatal(1, "%m: FEEDBK_PATH %0s is not modelled", FEEDBK_PATH);
        if (DPHASE_SOURCE != "DISABLED")
            $fatal(1, "%m: dynamic phase shift is not modelled");
        if (!enabled(FEEDBACK_INDEX))
            $fatal(1, "%m: feedback output %0s is disabled", FEEDBK_PATH);

        // The plusarg adds dividers to LATE_START in every instance
        late_mask = 4'b0000;
        if ($value$plusargs("ehxplll_late=%h", late_mask))
            $display("%m: dividers %b start one VCO cycle late", late_mask | LATE_START);
        late_mask = late_mask | LATE_START;
        lock_held = 1'b0;

        locked           = 1'b0;
        running          = 1'b0;
        epoch            = 0;
        last_edge        = 0.0;
        reference_period = 0.0;
        vco_period       = 0.0;
        anchor_time      = 0.0;
        anchor_cycle     = 0;
        stable_edges     = 0;
        pfd_edges        = 0;
        seen_edge        = 1'b0;
    end

    // Start of one divider run, in eighths of a VCO cycle after lock
    function automatic longint start_eighths(input integer index);
        longint span;
        longint offset;
        span   = 8 * longint'(divider(index));
        offset = phase_eighths(index) + 8 * longint'(late_mask[index])
               - phase_eighths(FEEDBACK_INDEX)
               - 8 * longint'(late_mask[FEEDBACK_INDEX]);
        start_eighths = ((offset % span) + span) % span;
    endfunction

    function automatic real edge_time(input longint eighths);
        edge_time = anchor_time
                  + real'(eighths - 8 * anchor_cycle) / 8.0 * vco_period;
    endfunction

    // ------------------------------------------------------------------------
    // Reference edges
    // ------------------------------------------------------------------------

    // verilator lint_off BLKSEQ

    always @(posedge held) begin
        locked       = 1'b0;
        running      = 1'b0;
        seen_edge    = 1'b0;
        stable_edges = 0;
    end

    always @(posedge CLKI) begin : reference
        real now;
        real period;
        now = $realtime;

        if (!held) begin
            period = now - last_edge;

            if (locked) begin
                if (period > reference_period * (1.0 + LOCK_TOLERANCE) ||
                    period < reference_period * (1.0 - LOCK_TOLERANCE)) begin
                    locked       = 1'b0;
                    running      = 1'b0;
                    stable_edges = 0;
                end else begin
                    reference_period = period;
                    pfd_edges        = pfd_edges + 1;
                    if (pfd_edges == CLKI_DIV) begin
                        pfd_edges    = 0;
                        vco_period   = (now - anchor_time) / VCO_PER_PFD;
                        anchor_time  = now;
                        anchor_cycle = anchor_cycle + longint'(VCO_PER_PFD);
                    end
                end
            end else begin
                // A returning reference stops the coasting outputs first
                running = 1'b0;
                if (seen_edge &&
                    period <= reference_period * (1.0 + LOCK_TOLERANCE) &&
                    period >= reference_period * (1.0 - LOCK_TOLERANCE))
                    stable_edges = stable_edges + 1;
                else
                    stable_edges = 0;
                reference_period = period;

                if (stable_edges >= LOCK_CYCLES) begin
                    vco_period   = reference_period * CLKI_DIV / VCO_PER_PFD;
                    anchor_time  = now;
                    anchor_cycle = 0;
                    pfd_edges    = 0;
                    if (vco_period < 1.25 || vco_period > 2.5)
                        $error("%m: VCO at %0.1f MHz is outside 400..800 MHz",
                               1000.0 / vco_period);
                    epoch   = epoch + 1;
                    locked  = 1'b1;
                    running = 1'b1;
                    -> lock_acquired;
                end
            end

            seen_edge = 1'b1;
            last_edge = now;
        end
    end

    // Outputs keep the last VCO period after the reference stops, with LOCK
    // low, where a real VCO would drift. The watch waits on an event, not on
    // LOCK, because Verilator 5.046 hides an edge from other processes when
    // the writing process then waits on the same variable.
    initial begin : loss_watch
        real deadline;
        forever begin
            @(lock_acquired);
            while (locked) begin
                deadline = last_edge + LOSS_CYCLES * reference_period;
                if ($realtime < deadline)
                    #(deadline - $realtime);
                else
                    locked = 1'b0;
            end
        end
    end

    // verilator lint_on BLKSEQ

    // ------------------------------------------------------------------------
    // Forced lock loss
    // ------------------------------------------------------------------------
    // +ehxplll_unlock=NAME:FROM:LENGTH holds LOCK low from FROM for LENGTH
    // microseconds in the instance whose name ends in NAME. The outputs keep
    // running, so only the logic that watches LOCK sees the loss.
    initial begin : forced_unlock
        string  argument;
        string  instance_name;
        string  name;
        string  field;
        integer first;
        integer second;
        real    from_us;
        real    length_us;
        if ($value$plusargs("ehxplll_unlock=%s", argument)) begin
            first  = -1;
            second = -1;
            for (int i = 0; i < argument.len(); i++)
                if (argument[i] == 8'h3A) begin
                    if (first < 0)
                        first = i;
                    else if (second < 0)
                        second = i;
                end
            if (first <= 0 || second <= first + 1)
                $fatal(1, "%m: +ehxplll_unlock=%0s is not NAME:FROM:LENGTH", argument);
            name          = argument.substr(0, first - 1);
            field         = argument.substr(first + 1, second - 1);
            from_us       = field.atoreal();
            field         = argument.substr(second + 1, argument.len() - 1);
            length_us     = field.atoreal();
            // %m names this block, one level below the instance
            instance_name = $sformatf("%m");
            name          = $sformatf(".%0s.forced_unlock", name);
            field         = instance_name.substr(instance_name.len() - name.len(),
                                                 instance_name.len() - 1);
            if (instance_name.len() > name.len() && field == name) begin
                $display("%m: LOCK held low from %0.3f us for %0.3f us", from_us, length_us);
                #(from_us * 1000.0);
                lock_held = 1'b1;
                #(length_us * 1000.0);
                lock_held = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output dividers
    // ------------------------------------------------------------------------

    // Each divider computes its own edges from the loop state, so no VCO
    // edge is ever simulated. Phases are relative to the feedback output,
    // which stays on the CLKI edges.
    for (genvar index = 0; index < 4; index++) begin : output_divider
        reg clock = 1'b0;

        if (enabled(index)) begin : active
            initial begin : generate_edges
                longint next;
                integer run;
                real    target;
                forever begin
                    wait (running);
                    run  = epoch;
                    next = start_eighths(index);
                    while ((running || clock) && run == epoch) begin
                        target = edge_time(next);
                        if (target > $realtime)
                            #(target - $realtime);
                        if (run != epoch)
                            clock = 1'b0;
                        else if (clock)
                            clock = 1'b0;
                        else if (running)
                            clock = 1'b1;
                        next = next + 4 * divider(index);
                    end
                end
            end
        end
    end

    assign CLKOP    = output_divider[0].clock;
    assign CLKOS    = output_divider[1].clock;
    assign CLKOS2   = output_divider[2].clock;
    assign CLKOS3   = output_divider[3].clock;
    assign CLKINTFB = output_divider[FEEDBACK_INDEX].clock;
    assign LOCK     = locked && !lock_held;
    assign INTLOCK  = locked && !lock_held;
    assign REFCLK   = CLKI;

endmodule
