module fde_scheduler
  import fde_pkg::*;
#(
  parameter int USERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic [7:0]  user_en,
  output logic        running,
  output logic [7:0]  weights_valid,
  output logic        block_end,
  output logic [15:0] block_cycles,
  output logic        xf_end,
  output logic [15:0] xf_cycles,

  input  logic        blk_ready,
  input  logic [3:0]  blk_seq,
  output logic        load_start,
  input  logic        load_done,

  input  logic        hdr_waiting,
  input  logic [2:0]  hdr_user,
  output logic        update_start,
  input  logic        taps_done,
  input  logic        taps_abandon,

  output logic        xf_start,
  output logic [1:0]  xf_region,
  output logic        xf_inverse,
  output logic [7:0]  xf_shifts,
  input  logic        xf_busy,
  input  logic        xf_done,

  output logic        copy_start,
  output logic        copy_channel,
  output logic [2:0]  copy_user,
  input  logic        copy_done,

  output logic        combine_start,
  output logic [2:0]  combine_user,
  output logic [1:0]  combine_region,
  input  logic        combine_done,

  output logic        weight_start,
  output logic [2:0]  weight_user,
  input  logic        weight_busy,
  input  logic        weight_done,

  output logic        out_start,
  output logic [2:0]  out_user,
  output logic [1:0]  out_region,
  output logic [3:0]  out_seq,
`ifdef FDE_FINAL
  input  logic [15:0] blk_chip,
  output logic [15:0] block_chip,
  output logic [2:0]  taken_user,
  output logic        update_abandon,
`endif
  input  logic        out_read_done
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    ANTENNA0,
    ANTENNA1,
    SPECTRUM,
    UPDATE,
    COMBINE,
    INVERSE,
    CHANNEL0,
    CHANNEL1,
    CHANNEL_COPY
  } step_t;

  localparam logic [7:0] USER_MASK = 8'((1 << USERS) - 1);

  localparam int STEPS = 11;

  step_t            step;
  step_t            next_step;
  logic             launched;
  logic             finished;
  logic [STEPS-1:0] launch_next;
  logic [STEPS-1:0] launch_wait;
  logic [STEPS-1:0] launch_at;
  logic             block_over;

  logic [7:0]  todo;
  logic [2:0]  first_user;
  logic [2:0]  current_user;
  logic [1:0]  current_region;
  logic [2:0]  update_user;
  logic [3:0]  block_seq;

  logic        combine_over;
  logic        taps_over;
  logic        taps_good;
  logic        update_combined;
  logic        channel_due;

  logic        pending_valid;
  logic [2:0]  pending_user;
  logic [1:0]  pending_region;
  logic        hand_valid;
  logic [2:0]  hand_user;
  logic [1:0]  hand_region;
  logic        reading;
  logic        port_free;
  logic        output_launch;

  logic        weight_active;
  logic        weight_holds;
  logic        weight_idle;
  logic [7:0]  weight_pending;
  logic [1:0]  free_region;

  logic [15:0] block_count;
  logic [15:0] xf_count;

  // lowest user still to combine
  always_comb begin
    first_user = '0;
    for (int u = 7; u >= 0; u--) begin
      if (todo[u]) begin
        first_user = 3'(u);
      end
    end
  end

  // Port A, the taps step and the weight unit are judged from registered
  // flags. Their completion pulses come out of deep logic, so only the
  // engine, copy, combiner and load pulses reach the launch decision.
  assign port_free = !reading;
  assign weight_active = weight_start || weight_busy;
  assign weight_holds = weight_active && weight_user == first_user;
  assign weight_idle = !weight_active;

  // A user whose update is still in the weight unit joins the block and its
  // combine waits for the unit, so the new weights count from the block after
  // the update whatever the unit's stalls were.
  assign weight_pending = weight_active ? 8'(1 << weight_user) : 8'd0;

  // the user just transformed, whether or not its inverse ends this cycle
  assign hand_valid = (step == INVERSE && finished) || pending_valid;
  assign hand_user = (step == INVERSE && finished) ? current_user : pending_user;
  assign hand_region = (step == INVERSE && finished) ? current_region : pending_region;
  assign free_region = (hand_valid && hand_region == 2'd2) ? 2'd3 : 2'd2;

  // step completion
  always_comb begin
    finished = 1'b0;
    unique case (step)
      IDLE:         finished = enable && blk_ready;
      LOAD:         finished = load_done;
      ANTENNA0,
      ANTENNA1,
      INVERSE,
      CHANNEL0,
      CHANNEL1:     finished = launched && xf_done;
      SPECTRUM,
      CHANNEL_COPY: finished = launched && copy_done;
      UPDATE:       finished = launched && taps_over && (combine_over || combine_done);
      COMBINE:      finished = launched && (combine_over || combine_done) && port_free;
      default:      finished = 1'b0;
    endcase
  end

  // step order
  always_comb begin
    step_t user_step;
    user_step = (todo != '0) ? COMBINE : IDLE;
    unique case (step)
      IDLE:         next_step = LOAD;
      LOAD:         next_step = ANTENNA0;
      ANTENNA0:     next_step = ANTENNA1;
      ANTENNA1:     next_step = SPECTRUM;
      SPECTRUM:     next_step = (hdr_waiting && weight_idle) ? UPDATE : user_step;
      UPDATE:       next_step = update_combined ? INVERSE : (taps_good ? CHANNEL0 : user_step);
      COMBINE:      next_step = INVERSE;
      INVERSE:      next_step = channel_due ? CHANNEL0 : user_step;
      CHANNEL0:     next_step = CHANNEL1;
      CHANNEL1:     next_step = CHANNEL_COPY;
      CHANNEL_COPY: next_step = user_step;
      default:      next_step = IDLE;
    endcase
  end

  // Launch as soon as the step's resources are free. Both choices are ready
  // before the completion pulses arrive, which then only select one.
  function automatic logic ready(input step_t candidate);
    unique case (candidate)
      IDLE:    ready = 1'b0;
      LOAD:    ready = 1'b1;
      COMBINE: ready = port_free && !weight_holds;
      default: ready = port_free;
    endcase
  endfunction

  always_comb begin
    for (int s = 0; s < STEPS; s++) begin
      launch_next[s] = next_step == step_t'(s) && ready(step_t'(s));
      launch_wait[s] = step == step_t'(s) && !launched && ready(step_t'(s));
    end
    launch_at = finished ? launch_next : launch_wait;
  end

  assign block_over = finished && step != IDLE && next_step == IDLE;
  assign output_launch = hand_valid && (launch_at[COMBINE] || block_over);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
      launched <= 1'b0;
      todo <= '0;
      current_user <= '0;
      current_region <= '0;
      update_user <= '0;
      block_seq <= '0;
      combine_over <= 1'b0;
      taps_over <= 1'b0;
      taps_good <= 1'b0;
      update_combined <= 1'b0;
      channel_due <= 1'b0;
      pending_valid <= 1'b0;
      pending_user <= '0;
      pending_region <= '0;
      reading <= 1'b0;
      load_start <= 1'b0;
      update_start <= 1'b0;
      xf_start <= 1'b0;
      xf_region <= '0;
      xf_inverse <= 1'b0;
      xf_shifts <= '0;
      copy_start <= 1'b0;
      copy_channel <= 1'b0;
      copy_user <= '0;
      combine_start <= 1'b0;
      combine_user <= '0;
      combine_region <= '0;
      weight_start <= 1'b0;
      weight_user <= '0;
      out_start <= 1'b0;
      out_user <= '0;
      out_region <= '0;
      out_seq <= '0;
    end else begin
      load_start <= 1'b0;
      update_start <= 1'b0;
      xf_start <= 1'b0;
      copy_start <= 1'b0;
      combine_start <= 1'b0;
      weight_start <= 1'b0;
      out_start <= 1'b0;

      if (finished) begin
        step <= next_step;
      end
      launched <= (launched && !finished) || launch_at != '0;

      // step results
      if (combine_done) begin
        combine_over <= 1'b1;
      end
      if (taps_done || taps_abandon) begin
        taps_over <= 1'b1;
        taps_good <= taps_done;
      end
      if (step == UPDATE && finished) begin
        channel_due <= update_combined && taps_good;
      end
      if (step == INVERSE && finished) begin
        channel_due <= 1'b0;
        pending_valid <= 1'b1;
        pending_user <= current_user;
        pending_region <= current_region;
      end
      if (step == CHANNEL_COPY && finished) begin
        weight_start <= 1'b1;
        weight_user <= update_user;
      end
      if (load_start) begin
        block_seq <= blk_seq;
      end

      // step starts
      if (launch_at[LOAD]) begin
        load_start <= 1'b1;
        todo <= user_en & (weights_valid | weight_pending) & USER_MASK;
        channel_due <= 1'b0;
      end
      if (launch_at[ANTENNA0] || launch_at[ANTENNA1]) begin
        xf_start <= 1'b1;
        xf_region <= launch_at[ANTENNA0] ? 2'd0 : 2'd1;
        xf_inverse <= 1'b0;
        xf_shifts <= SHIFTS_ANTENNA;
      end
      if (launch_at[CHANNEL0] || launch_at[CHANNEL1]) begin
        xf_start <= 1'b1;
        xf_region <= launch_at[CHANNEL0] ? 2'd0 : 2'd1;
        xf_inverse <= 1'b0;
        xf_shifts <= SHIFTS_CHANNEL;
      end
      if (launch_at[INVERSE]) begin
        xf_start <= 1'b1;
        xf_region <= current_region;
        xf_inverse <= 1'b1;
        xf_shifts <= SHIFTS_INVERSE;
      end
      if (launch_at[SPECTRUM] || launch_at[CHANNEL_COPY]) begin
        copy_start <= 1'b1;
        copy_channel <= launch_at[CHANNEL_COPY];
        copy_user <= update_user;
      end
      if (launch_at[UPDATE]) begin
        update_start <= 1'b1;
        update_user <= hdr_user;
        taps_over <= 1'b0;
        taps_good <= 1'b0;
        update_combined <= todo[hdr_user];
        combine_over <= !todo[hdr_user];
        if (todo[hdr_user]) begin
          combine_start <= 1'b1;
          combine_user <= hdr_user;
          combine_region <= free_region;
          current_user <= hdr_user;
          current_region <= free_region;
          todo[hdr_user] <= 1'b0;
        end
      end
      if (launch_at[COMBINE]) begin
        combine_start <= 1'b1;
        combine_user <= first_user;
        combine_region <= free_region;
        combine_over <= 1'b0;
        current_user <= first_user;
        current_region <= free_region;
        todo[first_user] <= 1'b0;
      end

      // pending output, started with the next combine or at the end of the block
      if (out_read_done) begin
        reading <= 1'b0;
      end
      if (hand_valid) begin
        out_user <= hand_user;
        out_region <= hand_region;
        out_seq <= block_seq;
      end
      if (output_launch) begin
        out_start <= 1'b1;
        pending_valid <= 1'b0;
        reading <= 1'b1;
      end

      // port A has one user at a time, and the output's region is never overwritten
      port_a_single: assert (!((xf_start || copy_start || update_start) && reading));
      output_region_kept: assert (!(combine_start && reading && combine_region == out_region));
      output_single: assert (!output_launch || port_free);
    end
  end

  // weights valid from the first completed update while enabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weights_valid <= '0;
    end else begin
      for (int u = 0; u < 8; u++) begin
        if (!user_en[u] || !USER_MASK[u]) begin
          weights_valid[u] <= 1'b0;
        end else if (weight_done && weight_user == 3'(u)) begin
          weights_valid[u] <= 1'b1;
        end
      end
    end
  end

  assign running = step != IDLE;

`ifdef FDE_FINAL
  // block chip number for the start phases, and the updates for the offset words
  assign taken_user = update_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_chip <= '0;
      update_abandon <= 1'b0;
    end else begin
      if (load_start) begin
        block_chip <= blk_chip;
      end
      update_abandon <= step == UPDATE && finished && !taps_good;
    end
  end
`endif

  // block and transform figures, held at their limit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= '0;
      block_end <= 1'b0;
      block_cycles <= '0;
      xf_count <= '0;
      xf_end <= 1'b0;
      xf_cycles <= '0;
    end else begin
      if (step == IDLE) begin
        block_count <= 16'd1;
      end else if (block_count != '1) begin
        block_count <= block_count + 16'd1;
      end
      block_end <= block_over;
      if (block_over) begin
        block_cycles <= block_count;
      end

      if (xf_start) begin
        xf_count <= '0;
      end else if (xf_busy && xf_count != '1) begin
        xf_count <= xf_count + 16'd1;
      end
      xf_end <= xf_done;
      if (xf_done) begin
        xf_cycles <= (xf_count == '1) ? xf_count : xf_count + 16'd1;
      end
    end
  end

endmodule
