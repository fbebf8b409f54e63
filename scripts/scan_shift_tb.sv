`timescale 1ns/10ps

module scan_shift_tb;
    localparam int CHAINS = 8;
    localparam int EXTRA = 200;
    localparam real PERIOD = 40.0;

    logic core_clk = 0, fab_clk = 0;
    logic core_rst_n = 1, fab_rst_n = 1;
    logic smp_valid = 0, tap_valid = 0, chip_ready = 0;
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
    logic scan_mode = 1, scan_en = 1;
    logic [7:0] scan_in = '0;
    wire [7:0] scan_out;

    fde dut (.*);

    int length[CHAINS];
    int listed[CHAINS];
    string clock_name[CHAINS];
    logic sent[CHAINS][$];
    logic seen[CHAINS][$];
    int failures = 0;

    function automatic void fail(string text);
        $display("FAIL  %s", text);
        failures++;
    endfunction

    // chain file
    task automatic read_chains(string path);
        int channel, index, count, current;
        string line, clock, in_port, out_port;
        current = -1;
        for (int i = 0; i < CHAINS; i++) length[i] = -1;
        channel = $fopen(path, "r");
        if (channel == 0) begin
            fail($sformatf("cannot open the chain file %s", path));
            return;
        end
        while ($fgets(line, channel)) begin
            if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
            if (line.len() > 6 && line.substr(0, 5) == "chain ") begin
                if ($sscanf(line, "chain %d clock %s in %s out %s length %d", index, clock, in_port, out_port, count) != 5
                        || index < 0 || index >= CHAINS) begin
                    fail($sformatf("unreadable line in %s: %s", path, line));
                    continue;
                end
                if (length[index] >= 0) fail($sformatf("chain %0d is listed twice", index));
                if (in_port != $sformatf("scan_in[%0d]", index) || out_port != $sformatf("scan_out[%0d]", index))
                    fail($sformatf("chain %0d runs from %s to %s", index, in_port, out_port));
                length[index] = count;
                clock_name[index] = clock;
                current = index;
            end else if (line.len() > 2 && line.substr(0, 1) == "  " && current >= 0) begin
                listed[current]++;
            end else if (line != "") begin
                fail($sformatf("unreadable line in %s: %s", path, line));
            end
        end
        $fclose(channel);
        for (int i = 0; i < CHAINS; i++) begin
            if (length[i] < 0) fail($sformatf("chain %0d is missing from %s", i, path));
            else if (listed[i] != length[i]) fail($sformatf("chain %0d lists %0d flops under a length of %0d", i, listed[i], length[i]));
            else if (clock_name[i] != (i == 7 ? "fab_clk" : "core_clk")) fail($sformatf("chain %0d is on %s", i, clock_name[i]));
        end
    endtask

    // shift one clock's chains
    // An LFSR gives each chain its own bit sequence, in which every 16-bit window is unique, so the
    // delay at which scan_out repeats scan_in is the measured length.
    task automatic shift(bit fabric, int first, int last);
        int cycles = 0;
        logic [15:0] state[CHAINS];
        for (int i = first; i <= last; i++) begin
            cycles = length[i] > cycles ? length[i] : cycles;
            state[i] = 16'hace1 ^ (16'h1f3 * (i + 1));
        end
        cycles += EXTRA;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int i = first; i <= last; i++) begin
                scan_in[i] = state[i][0];
                sent[i].push_back(state[i][0]);
                state[i] = {state[i][0] ^ state[i][2] ^ state[i][3] ^ state[i][5], state[i][15:1]};
            end
            #(PERIOD / 2);
            if (fabric) fab_clk = 1; else core_clk = 1;
            #(PERIOD / 4);
            for (int i = first; i <= last; i++) seen[i].push_back(scan_out[i]);
            #(PERIOD / 4);
            if (fabric) fab_clk = 0; else core_clk = 0;
        end
    endtask

    // After edge k the last of n flops holds the bit sent before edge k - n + 1.
    function automatic bit delayed_by(int chain, int flops);
        int compared = 0;
        for (int k = flops - 1; k < seen[chain].size(); k++) begin
            if (seen[chain][k] !== sent[chain][k - flops + 1]) return 0;
            compared++;
        end
        return compared >= 16;
    endfunction

    task automatic judge(int chain);
        int measured = -1, wrong = 0, first_wrong = -1, unknown = 0;
        for (int flops = 1; flops <= seen[chain].size() - 16 && measured < 0; flops++)
            if (delayed_by(chain, flops)) measured = flops;
        if (measured == length[chain]) begin
            $display("pass  chain %0d on %s: %0d flops, %0d bits out as sent", chain, clock_name[chain], measured,
                seen[chain].size() - measured + 1);
            return;
        end
        for (int k = length[chain] - 1; k < seen[chain].size(); k++) begin
            if (seen[chain][k] !== sent[chain][k - length[chain] + 1]) begin
                if (first_wrong < 0) first_wrong = k - length[chain] + 1;
                wrong++;
                if ($isunknown(seen[chain][k])) unknown++;
            end
        end
        if (measured > 0)
            fail($sformatf("chain %0d on %s shifts through %0d flops, the file lists %0d", chain, clock_name[chain], measured,
                length[chain]));
        else
            fail($sformatf("chain %0d on %s: %0d of %0d bits wrong at length %0d (%0d unknown), first at bit %0d", chain,
                clock_name[chain], wrong, seen[chain].size() - length[chain] + 1, length[chain], unknown, first_wrong));
    endtask

    initial begin
        string path;
        if (!$value$plusargs("chains=%s", path)) path = "build/flow/scan_chains.txt";
        read_chains(path);
        if (failures == 0) begin
            #(PERIOD);
            shift(0, 0, 6);
            shift(1, 7, 7);
            for (int i = 0; i < CHAINS; i++) judge(i);
        end
        if (failures == 0) begin
            $display("PASS: eight chains shift at the lengths in %s", path);
        end else begin
            $display("FAIL: %0d scan shift checks failed", failures);
            $error("scan shift failed");
        end
        $finish;
    end
endmodule
