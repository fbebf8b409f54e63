module fde
  import fde_pkg::*;
#(
  parameter int USERS = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        tap_valid,
  input  logic [63:0] tap_data,
  output logic        tap_ready,
  output logic        chip_valid,
  output logic [31:0] chip_data,
  input  logic        chip_ready,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_sync_n;
  logic fab_rst_sync_n;

  fde_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  fde_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_rst_sync_n)
  );

  // each domain tells the other that it is out of reset
  logic core_alive;
  logic fab_alive;
  logic core_up;
  logic fab_up;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  always_ff @(posedge fab_clk or negedge fab_rst_sync_n) begin
    if (!fab_rst_sync_n) begin
      fab_alive <= 1'b0;
    end else begin
      fab_alive <= 1'b1;
    end
  end

  fde_sync u_core_up_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_sync_n),
    .d     (core_alive),
    .q     (core_up)
  );

  fde_sync u_fab_up_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (fab_alive),
    .q     (fab_up)
  );

  // register file and crossings
  logic     ctrl_req;
  logic     ctrl_ack;
  control_t ctrl_data;
  control_t control;
  logic     status_req;
  logic     status_ack;
  status_t  status_data;
  status_t  status;
`ifdef FDE_FINAL
  offset_t  ctrl_offset;
  logic     offset_arrive;
`endif

  fde_regfile #(
    .USERS (USERS)
  ) u_regfile (
    .clk           (fab_clk),
    .rst_in_n      (fab_rst_n),
    .rst_n         (fab_rst_sync_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_up       (core_up),
    .ctrl_req      (ctrl_req),
    .ctrl_data     (ctrl_data),
`ifdef FDE_FINAL
    .ctrl_offset   (ctrl_offset),
`endif
    .ctrl_ack      (ctrl_ack),
    .status_req    (status_req),
    .status_data   (status_data),
    .status_ack    (status_ack)
  );

  fde_ctrl_rx u_ctrl_rx (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .req     (ctrl_req),
    .data    (ctrl_data),
    .fab_up  (fab_up),
    .ack     (ctrl_ack),
`ifdef FDE_FINAL
    .offset_valid  (ctrl_offset.valid),
    .offset_arrive (offset_arrive),
`endif
    .control (control)
  );

  fde_status_tx u_status_tx (
    .clk    (core_clk),
    .rst_n  (core_rst_sync_n),
    .status (status),
    .ack    (status_ack),
    .fab_up (fab_up),
    .req    (status_req),
    .data   (status_data)
  );

  // scheduler
  logic        running;
  logic [7:0]  weights_valid;
  logic        block_end;
  logic [15:0] block_cycles;
  logic        xf_end;
  logic [15:0] xf_cycles;
  logic        blk_ready;
  logic [3:0]  blk_seq;
  logic        load_start;
  logic        load_done;
  logic        hdr_waiting;
  logic [2:0]  hdr_user;
  logic        update_start;
  logic [15:0] sigma2;
  logic        taps_done;
  logic        taps_abandon;
  logic        xf_start;
  logic [1:0]  xf_region;
  logic        xf_inverse;
  logic [7:0]  xf_shifts;
  logic        xf_busy;
  logic        xf_done;
  logic        copy_start;
  logic        copy_channel;
  logic [2:0]  copy_user;
  logic        copy_done;
  logic        combine_start;
  logic [2:0]  combine_user;
  logic [1:0]  combine_region;
  logic        combine_busy;
  logic        combine_done;
  logic        weight_start;
  logic [2:0]  weight_user;
  logic        weight_busy;
  logic        weight_done;
  logic        out_start;
  logic [2:0]  out_user;
  logic [1:0]  out_region;
  logic [3:0]  out_seq;
  logic        out_busy;
  logic        out_read_done;
`ifdef FDE_FINAL
  logic [15:0] blk_chip;
  logic [15:0] block_chip;
  logic [2:0]  taken_user;
  logic        update_abandon;
`endif

  fde_scheduler #(
    .USERS (USERS)
  ) u_scheduler (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .enable         (control.enable),
    .user_en        (control.user_en),
    .running        (running),
    .weights_valid  (weights_valid),
    .block_end      (block_end),
    .block_cycles   (block_cycles),
    .xf_end         (xf_end),
    .xf_cycles      (xf_cycles),
    .blk_ready      (blk_ready),
    .blk_seq        (blk_seq),
    .load_start     (load_start),
    .load_done      (load_done),
    .hdr_waiting    (hdr_waiting),
    .hdr_user       (hdr_user),
    .update_start   (update_start),
    .taps_done      (taps_done),
    .taps_abandon   (taps_abandon),
    .xf_start       (xf_start),
    .xf_region      (xf_region),
    .xf_inverse     (xf_inverse),
    .xf_shifts      (xf_shifts),
    .xf_busy        (xf_busy),
    .xf_done        (xf_done),
    .copy_start     (copy_start),
    .copy_channel   (copy_channel),
    .copy_user      (copy_user),
    .copy_done      (copy_done),
    .combine_start  (combine_start),
    .combine_user   (combine_user),
    .combine_region (combine_region),
    .combine_done   (combine_done),
    .weight_start   (weight_start),
    .weight_user    (weight_user),
    .weight_busy    (weight_busy),
    .weight_done    (weight_done),
    .out_start      (out_start),
    .out_user       (out_user),
    .out_region     (out_region),
    .out_seq        (out_seq),
`ifdef FDE_FINAL
    .blk_chip       (blk_chip),
    .block_chip     (block_chip),
    .taken_user     (taken_user),
    .update_abandon (update_abandon),
`endif
    .out_read_done  (out_read_done)
  );

`ifdef FDE_FINAL
  // offset words and start phases
  logic [31:0] combine_word;
  logic [7:0]  offset_waiting;
  logic [23:0] out_phase;
  logic [15:0] out_step;

  fde_offset_words #(
    .USERS (USERS)
  ) u_offset_words (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .arrive         (offset_arrive),
    .arrive_user    (ctrl_offset.user),
    .arrive_word    (ctrl_offset.word),
    .update_start   (update_start),
    .update_user    (taken_user),
    .update_abandon (update_abandon),
    .block_start    (load_start),
    .read_user      (combine_user),
    .read_word      (combine_word),
    .waiting        (offset_waiting)
  );

  fde_start_phase u_start_phase (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .start      (combine_start),
    .slot       (combine_region[0]),
    .word       (combine_word),
    .block_chip (block_chip),
    .out_slot   (out_region[0]),
    .out_phase  (out_phase),
    .out_step   (out_step)
  );

`endif
  // status
  logic reset_lost;

  fde_reset_loss u_reset_loss (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .rst_sync_n (core_rst_sync_n),
    .sample     (smp_valid),
    .lost       (reset_lost)
  );

  logic overrun_pulse;
  logic tap_error_pulse;

  fde_status u_status (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .clear           (control.clear),
    .overrun_pulse   (overrun_pulse),
    .tap_error_pulse (tap_error_pulse),
    .block_end       (block_end),
    .block_cycles    (block_cycles),
    .xf_end          (xf_end),
    .xf_cycles       (xf_cycles),
    .weights_valid   (weights_valid),
    .running         (running),
    .reset_lost      (reset_lost),
`ifdef FDE_FINAL
    .offset_waiting  (offset_waiting),
`endif
    .status          (status)
  );

  // capture and ring
  logic        ring_a_men;
  logic [8:0]  ring_a_addr;
  logic [31:0] ring_a_wdata;
  logic        ring_b_men;
  logic [8:0]  ring_b_addr;
  logic [31:0] ring_b_rdata;
  bank_req_t [3:0] load_req;

  fde_capture u_capture (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .enable        (control.enable),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .ring_a_men    (ring_a_men),
    .ring_a_addr   (ring_a_addr),
    .ring_a_wdata  (ring_a_wdata),
    .ring_b_men    (ring_b_men),
    .ring_b_addr   (ring_b_addr),
    .ring_b_rdata  (ring_b_rdata),
    .blk_ready     (blk_ready),
    .blk_seq       (blk_seq),
`ifdef FDE_FINAL
    .blk_chip      (blk_chip),
`endif
    .load_start    (load_start),
    .load_busy     (),
    .load_done     (load_done),
    .overrun_pulse (overrun_pulse),
    .load_req      (load_req)
  );

  fde_sram_ring u_ring (
    .clk     (core_clk),
    .scan_en (scan_en),
    .a_men   (ring_a_men),
    .a_addr  (ring_a_addr),
    .a_wdata (ring_a_wdata),
    .b_men   (ring_b_men),
    .b_addr  (ring_b_addr),
    .b_rdata (ring_b_rdata)
  );

  // tap input
  bank_req_t [3:0] taps_req;

  fde_tap_input #(
    .USERS (USERS)
  ) u_tap_input (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .tap_valid    (tap_valid),
    .tap_data     (tap_data),
    .tap_ready    (tap_ready),
    .tap_limit    (control.tap_limit),
    .enable       (control.enable),
    .user_en      (control.user_en),
    .hdr_waiting  (hdr_waiting),
    .hdr_user     (hdr_user),
    .update_start (update_start),
    .sigma2       (sigma2),
    .taps_busy    (),
    .taps_done    (taps_done),
    .taps_abandon (taps_abandon),
    .error_pulse  (tap_error_pulse),
    .tap_req      (taps_req)
  );

  // gated clocks
  logic engine_clk;
  logic combine_clk;
  logic weight_clk;
  logic output_clk;

  fde_clock_gate u_engine_gate (
    .clk     (core_clk),
    .enable  (xf_start || xf_busy || !core_rst_sync_n),
    .scan_en (scan_en),
    .gclk    (engine_clk)
  );

  fde_clock_gate u_combine_gate (
    .clk     (core_clk),
    .enable  (combine_start || combine_busy || !core_rst_sync_n),
    .scan_en (scan_en),
    .gclk    (combine_clk)
  );

  fde_clock_gate u_weight_gate (
    .clk     (core_clk),
    .enable  (weight_start || weight_busy || !core_rst_sync_n),
    .scan_en (scan_en),
    .gclk    (weight_clk)
  );

  fde_clock_gate u_output_gate (
    .clk     (core_clk),
    .enable  (out_start || out_busy || !core_rst_sync_n),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  // banks
  bank_req_t [3:0]       engine_a_req;
  bank_req_t [3:0]       engine_b_req;
  bank_req_t [3:0]       copy_a_req;
  bank_req_t [3:0]       output_a_req;
  bank_req_t [3:0]       combine_b_req;
  bank_req_t [3:0]       bank_a_req;
  bank_req_t [3:0]       bank_b_req;
  logic      [3:0][23:0] bank_rdata;

  fde_bank_mux u_bank_mux (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .engine_a  (engine_a_req),
    .copy_a    (copy_a_req),
    .taps_a    (taps_req),
    .output_a  (output_a_req),
    .engine_b  (engine_b_req),
    .load_b    (load_req),
    .combine_b (combine_b_req),
    .bank_a    (bank_a_req),
    .bank_b    (bank_b_req)
  );

  fde_sram_bank u_bank0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .a_req   (bank_a_req[0]),
    .b_req   (bank_b_req[0]),
    .a_rdata (bank_rdata[0])
  );

  fde_sram_bank u_bank1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .a_req   (bank_a_req[1]),
    .b_req   (bank_b_req[1]),
    .a_rdata (bank_rdata[1])
  );

  fde_sram_bank u_bank2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .a_req   (bank_a_req[2]),
    .b_req   (bank_b_req[2]),
    .a_rdata (bank_rdata[2])
  );

  fde_sram_bank u_bank3 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .a_req   (bank_a_req[3]),
    .b_req   (bank_b_req[3]),
    .a_rdata (bank_rdata[3])
  );

  // transform engine
  fde_engine u_engine (
    .clk     (engine_clk),
    .rst_n   (core_rst_sync_n),
    .start   (xf_start),
    .region  (xf_region),
    .inverse (xf_inverse),
    .shifts  (xf_shifts),
    .busy    (xf_busy),
    .done    (xf_done),
    .a_req   (engine_a_req),
    .a_rdata (bank_rdata),
    .b_req   (engine_b_req)
  );

  // spectrum store
  store_req_t  copy_store_req;
  store_req_t  combine_store_req;
  logic [47:0] store_rdata;

  fde_sram_store u_store (
    .clk     (core_clk),
    .scan_en (scan_en),
    .req     (copy_store_req | combine_store_req),
    .rdata   (store_rdata)
  );

  // copy
  table_req_t copy_table_req;
  logic [3:0] copy_table_busy;

  fde_copy u_copy (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .start      (copy_start),
    .channel    (copy_channel),
    .user       (copy_user),
    .busy       (),
    .done       (copy_done),
    .a_req      (copy_a_req),
    .a_rdata    (bank_rdata),
    .store_req  (copy_store_req),
    .table_req  (copy_table_req),
    .table_busy (copy_table_busy)
  );

  // combiner
  table_req_t       combine_table_req;
  logic [3:0]       combine_table_busy;
  logic [1:0]       combine_table_sel;
  logic [63:0]      combine_table_rdata;
  logic [3:0][63:0] table_rdata;

  fde_combiner u_combiner (
    .clk         (combine_clk),
    .rst_n       (core_rst_sync_n),
    .start       (combine_start),
    .user        (combine_user),
    .region      (combine_region),
    .busy        (combine_busy),
    .done        (combine_done),
    .store_req   (combine_store_req),
    .store_rdata (store_rdata),
    .table_req   (combine_table_req),
    .table_sel   (combine_table_sel),
    .table_rdata (combine_table_rdata),
    .table_busy  (combine_table_busy),
    .b_req       (combine_b_req)
  );

  // weight unit
  table_req_t  weight_table_req;
  logic        weight_grant;
  logic [1:0]  weight_table_sel;
  logic [63:0] weight_table_rdata;

  fde_weight_unit u_weight_unit (
    .clk         (weight_clk),
    .rst_n       (core_rst_sync_n),
    .start       (weight_start),
    .user        (weight_user),
    .sigma2      (sigma2),
    .busy        (weight_busy),
    .done        (weight_done),
    .table_req   (weight_table_req),
    .grant       (weight_grant),
    .table_sel   (weight_table_sel),
    .table_rdata (weight_table_rdata)
  );

  // tables
  logic [3:0]       table_men;
  logic [3:0]       table_wen;
  logic [3:0][8:0]  table_addr;
  logic [3:0][63:0] table_wdata;

  fde_table_mux u_table_mux (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .copy_req     (copy_table_req),
    .combine_req  (combine_table_req),
    .weight_req   (weight_table_req),
    .copy_busy    (copy_table_busy),
    .combine_busy (combine_table_busy),
    .weight_grant (weight_grant),
    .table_men    (table_men),
    .table_wen    (table_wen),
    .table_addr   (table_addr),
    .table_wdata   (table_wdata),
    .table_rdata   (table_rdata),
    .combine_sel   (combine_table_sel),
    .weight_sel    (weight_table_sel),
    .combine_rdata (combine_table_rdata),
    .weight_rdata  (weight_table_rdata)
  );

  fde_sram_table u_table0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .men     (table_men[0]),
    .wen     (table_wen[0]),
    .addr    (table_addr[0]),
    .wdata   (table_wdata[0]),
    .rdata   (table_rdata[0])
  );

  fde_sram_table u_table1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .men     (table_men[1]),
    .wen     (table_wen[1]),
    .addr    (table_addr[1]),
    .wdata   (table_wdata[1]),
    .rdata   (table_rdata[1])
  );

  fde_sram_table u_table2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .men     (table_men[2]),
    .wen     (table_wen[2]),
    .addr    (table_addr[2]),
    .wdata   (table_wdata[2]),
    .rdata   (table_rdata[2])
  );

  fde_sram_table u_table3 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .men     (table_men[3]),
    .wen     (table_wen[3]),
    .addr    (table_addr[3]),
    .wdata   (table_wdata[3]),
    .rdata   (table_rdata[3])
  );

  // output
  fde_output u_output (
    .clk        (output_clk),
    .rst_n      (core_rst_sync_n),
    .start      (out_start),
    .user       (out_user),
    .region     (out_region),
    .seq        (out_seq),
`ifdef FDE_FINAL
    .start_phase (out_phase),
    .start_step  (out_step),
`endif
    .busy       (out_busy),
    .read_done  (out_read_done),
    .a_req      (output_a_req),
    .a_rdata    (bank_rdata),
    .chip_valid (chip_valid),
    .chip_data  (chip_data),
    .chip_ready (chip_ready)
  );

  // the chains are stitched in the layout
  assign scan_out = '0;

endmodule
