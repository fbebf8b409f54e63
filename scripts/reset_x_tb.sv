`timescale 1ns/10ps

module reset_x_tb;
    localparam real CORE_PERIOD = 8.695;
    localparam real FAB_PERIOD = 10.0;
    localparam int RESET_CYCLES = 10;
    localparam int RUN_CYCLES = 400;
    localparam int SETTLE_CYCLES = 4;

    logic core_clk = 0, fab_clk = 0;
    logic core_rst_n = 1, fab_rst_n = 1;
    logic smp_valid = 0, tap_valid = 0, chip_ready = 1;
    logic [31:0] smp_data = '0;
    logic [63:0] tap_data = '0;
    logic tap_ready, chip_valid;
    logic [31:0] chip_data;
    logic ahb_hsel = 0, ahb_hwrite = 0, ahb_hready = 1;
    logic [11:0] ahb_haddr = '0;
    logic [1:0] ahb_htrans = '0;
    logic [2:0] ahb_hsize = '0;
    logic [31:0] ahb_hwdata = '0;
    logic ahb_hreadyout, ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic scan_mode = 0, scan_en = 0;
    logic [7:0] scan_in = '0;
    wire [7:0] scan_out;

    fde dut (.*);

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;

    // resets
    // Each is released away from its clock's edge and the two part at different times, so that a
    // domain which depends on the other's reset flag is seen alone for a while.
    int core_cycle = 0, fab_cycle = 0;
    always @(posedge core_clk) core_cycle++;
    always @(posedge fab_clk) fab_cycle++;
    initial begin
        #1;
        $display("note  before reset: %0d of the four control outputs unknown",
            $countbits({tap_ready, chip_valid, ahb_hreadyout, ahb_hresp}, 1'bx, 1'bz));
        core_rst_n = 0;
        fab_rst_n = 0;
    end
    initial begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4) core_rst_n = 1;
    end
    initial begin
        repeat (RESET_CYCLES + 3) @(posedge fab_clk);
        #(FAB_PERIOD / 4) fab_rst_n = 1;
    end

    // checked outputs, sampled at the falling edge
    int core_checked = 0, fab_checked = 0, unknown = 0;
    int core_known_in_reset = 1, fab_known_in_reset = 1;

    function automatic void judge(string name, logic value, int checked);
        if ($isunknown(value)) begin
            if (unknown < 10) $display("FAIL  %s is %b at %.1f ns, checked cycle %0d", name, value, $realtime, checked);
            unknown++;
        end
    endfunction

    always @(negedge core_clk) begin
        if (!core_rst_n && $isunknown({tap_ready, chip_valid}) && core_cycle > 2) core_known_in_reset = 0;
        if (core_rst_n && core_cycle > RESET_CYCLES + SETTLE_CYCLES) begin
            judge("tap_ready", tap_ready, core_checked);
            judge("chip_valid", chip_valid, core_checked);
            core_checked++;
        end
    end
    always @(negedge fab_clk) begin
        if (!fab_rst_n && $isunknown({ahb_hreadyout, ahb_hresp}) && fab_cycle > 2) fab_known_in_reset = 0;
        if (fab_rst_n && fab_cycle > RESET_CYCLES + 3 + SETTLE_CYCLES) begin
            judge("ahb_hreadyout", ahb_hreadyout, fab_checked);
            judge("ahb_hresp", ahb_hresp, fab_checked);
            fab_checked++;
        end
    end

    initial begin
        repeat (RESET_CYCLES + RUN_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 2);
        $display("note  known in reset from the third cycle: tap_ready, chip_valid %s; ahb_hreadyout, ahb_hresp %s",
            core_known_in_reset ? "yes" : "no", fab_known_in_reset ? "yes" : "no");
        $display("note  at the end: tap_ready %b, chip_valid %b, ahb_hreadyout %b, ahb_hresp %b", tap_ready, chip_valid,
            ahb_hreadyout, ahb_hresp);
        $display("note  not judged, unknown bits at the end: scan_out %0d of 8, chip_data %0d of 32, ahb_hrdata %0d of 32",
            $countbits(scan_out, 1'bx, 1'bz), $countbits(chip_data, 1'bx, 1'bz), $countbits(ahb_hrdata, 1'bx, 1'bz));
        if (core_checked < RUN_CYCLES - 2 * SETTLE_CYCLES || fab_checked < RUN_CYCLES / 2) begin
            $display("FAIL: only %0d core and %0d fabric cycles were checked", core_checked, fab_checked);
            $error("reset_x checked too few cycles");
        end else if (unknown) begin
            $display("FAIL: %0d unknown samples of the control outputs in %0d core and %0d fabric cycles", unknown,
                core_checked, fab_checked);
            $error("control outputs unknown after reset");
        end else begin
            $display("PASS: tap_ready, chip_valid, ahb_hreadyout and ahb_hresp known in %0d core and %0d fabric cycles",
                core_checked, fab_checked);
        end
        $finish;
    end
endmodule
