// Miss table of line fills, held requests and their replay order.
module ftl_miss_table
  import ftl_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // HOLD AT ZR
  input  logic                   hold_valid,
  input  ftl_op_t                hold_op,
  input  logic                   hold_pred_valid,
  input  logic [4:0]             hold_pred,
  input  logic                   hold_on_claim,

  // ENTRY AT CC
  input  logic                   cc_valid,
  input  ftl_op_t                cc_op,
  input  logic                   cc_fetch,       // primary miss, needs a line read
  input  logic                   cc_pred_valid,
  input  logic [4:0]             cc_pred,
  input  logic [1:0]             cc_ev_wait,
  input  logic                   cc_tail,
  output logic [4:0]             cc_index,

  // COMPLETION
  input  logic                   done_valid,
  input  logic [4:0]             done_entry,

  // REPLAY
  output logic                   replay_valid,
  output ftl_op_t                replay_op,
  input  logic                   replay_take,

  // LINE READS
  output logic                   ar_valid,
  output logic [4:0]             ar_entry,
  output logic [27:0]            ar_key,
  input  logic                   ar_take,

  // FILLS
  input  logic                   fill_error_valid,
  input  logic [4:0]             fill_error_entry,
  input  logic                   fill_done_valid,
  input  logic [4:0]             fill_done_entry,
  input  logic [4:0]             fill_entry,
  output logic [27:0]            fill_key,

  // RELEASES
  input  logic [1:0]             ev_release,
  input  logic                   claim_release,
  input  logic                   claim_active,
  input  logic [27:0]            claim_key,
  output logic                   claim_pending,

  // STATE FOR THE HAZARD COMPARE
  output logic [DEPTH-1:0]       entry_valid,
  output logic [DEPTH-1:0][27:0] entry_key,
  output logic [DEPTH-1:0]       entry_tail,
  output logic [4:0]             free_count,
  output logic                   empty
);


  localparam logic [2:0] S_FREE   = 3'd0;
  localparam logic [2:0] S_HELD   = 3'd1;
  localparam logic [2:0] S_FETCH  = 3'd2;  // line read not yet sent
  localparam logic [2:0] S_READ   = 3'd3;  // line read sent
  localparam logic [2:0] S_READY  = 3'd4;  // line filled or failed
  localparam logic [2:0] S_FLIGHT = 3'd5;  // replay in the pipeline

  logic [2:0]       state     [DEPTH];
  logic [DEPTH-1:0] pred_valid;
  logic [4:0]       pred      [DEPTH];
  logic [DEPTH-1:0] tail;
  logic [DEPTH-1:0] on_claim;
  logic [1:0]       ev_wait   [DEPTH];
  logic [DEPTH-1:0] error;
  logic [DEPTH-1:0] joined;    // joined its chain at CC, so shares the line read ahead of it
  ftl_op_t          payload   [DEPTH];

  // FREE ENTRY SELECTION
  logic [DEPTH-1:0] free_vector;
  logic [4:0]       low_free;
  logic [4:0]       high_free;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      free_vector[i] = state[i] == S_FREE;
  end

  always_comb begin
    low_free  = '0;
    high_free = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (free_vector[i])
        low_free = 5'(i);
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (free_vector[i])
        high_free = 5'(i);
    end
  end

  logic       cc_new;
  logic [4:0] cc_target;

  assign cc_new    = cc_valid & ~cc_op.has_entry;
  assign cc_index  = low_free;
  assign cc_target = cc_op.has_entry ? cc_op.entry : low_free;

  // COMPLETIONS
  // A completion from CC or ZL is applied a cycle later, away from the hit
  // logic. Meanwhile the finishing entry is no tail, so a request of its line
  // that reaches ZR then is held with no predecessor and replays at once.
  logic             finished;
  logic [4:0]       finished_entry;
  logic [DEPTH-1:0] finishing;

  always_ff @(posedge clk) begin
    if (rst)
      finished <= 1'b0;
    else
      finished <= done_valid;
  end

  always_ff @(posedge clk) begin
    finished_entry <= done_entry;
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      finishing[i] = finished & (finished_entry == 5'(i));
  end

  // REPLAY SELECTION
  // The choice is registered, so the payload multiplexer starts from flops.
  // An entry stays ready until it is taken, so a held choice never goes stale.
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] ready_left;
  logic             candidate_valid;
  logic [4:0]       replay_index;
  logic [4:0]       next_index;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ready[i] = (state[i] == S_READY)
               | ((state[i] == S_HELD) & ~pred_valid[i] & (ev_wait[i] == 2'b00) & ~on_claim[i]);
      ready_left[i] = ready[i] & ~(candidate_valid & (replay_index == 5'(i)));
    end
  end

  always_comb begin
    next_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (ready_left[i])
        next_index = 5'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      candidate_valid <= 1'b0;
    else if (!candidate_valid || replay_take)
      candidate_valid <= |ready_left;
  end

  always_ff @(posedge clk) begin
    if (!candidate_valid || replay_take)
      replay_index <= next_index;
  end

  // Entry selects run over the DEPTH entries only, so that no index reads
  // past the table when DEPTH is not a power of two.
  ftl_op_t          replay_payload;
  logic             replay_error;
  logic             finished_error;

  always_comb begin
    replay_payload = payload[0];
    replay_error   = error[0];
    finished_error = error[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (replay_index == 5'(i)) begin
        replay_payload = payload[i];
        replay_error   = error[i];
      end
      if (finished_entry == 5'(i))
        finished_error = error[i];
    end
  end

  always_comb begin
    replay_op            = replay_payload;
    replay_op.has_entry  = 1'b1;
    replay_op.entry      = replay_index;
    replay_op.mark       = 1'b0;
    replay_op.mark_entry = '0;
    replay_op.value      = '0;
    if (replay_error)
      replay_op.status = ST_DRAM_ERROR;
  end

  assign replay_valid = candidate_valid;

  // LINE READ PICK
  logic [DEPTH-1:0] fetch_vector;
  logic [4:0]       fetch_index;
  logic             pick_load;

  always_comb begin
    fetch_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      fetch_vector[i] = state[i] == S_FETCH;
      if (fetch_vector[i])
        fetch_index = 5'(i);
    end
  end

  assign pick_load = (|fetch_vector) & (~ar_valid | ar_take);

  always_ff @(posedge clk) begin
    if (rst)
      ar_valid <= 1'b0;
    else if (pick_load)
      ar_valid <= 1'b1;
    else if (ar_take)
      ar_valid <= 1'b0;
  end

  logic [27:0] fetch_key;

  always_comb begin
    fetch_key = payload[0].gpn[29:2];
    for (int i = 1; i < DEPTH; i++) begin
      if (fetch_index == 5'(i))
        fetch_key = payload[i].gpn[29:2];
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      ar_entry <= fetch_index;
      ar_key   <= fetch_key;
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        state[i]      <= S_FREE;
        pred_valid[i] <= 1'b0;
        pred[i]       <= '0;
        tail[i]       <= 1'b0;
        on_claim[i]   <= 1'b0;
        ev_wait[i]    <= '0;
        error[i]      <= 1'b0;
        joined[i]     <= 1'b0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin

        // releases of what an entry waits on
        if (finished && pred_valid[i] && pred[i] == finished_entry) begin
          pred_valid[i] <= 1'b0;
          if (joined[i] && finished_error)
            error[i] <= 1'b1;
        end
        ev_wait[i] <= ev_wait[i] & ~ev_release;
        if (claim_release)
          on_claim[i] <= 1'b0;

        // line read and fill progress
        if (pick_load && fetch_index == 5'(i))
          state[i] <= S_READ;
        if (fill_error_valid && fill_error_entry == 5'(i)) begin
          state[i] <= S_READY;
          error[i] <= 1'b1;
        end
        if (fill_done_valid && fill_done_entry == 5'(i))
          state[i] <= S_READY;
        if (replay_take && replay_index == 5'(i))
          state[i] <= S_FLIGHT;

        // completion
        if (finishing[i]) begin
          state[i] <= S_FREE;
          tail[i]  <= 1'b0;
          error[i] <= 1'b0;
        end

        // hold at ZR takes the highest free entry
        if (hold_valid && high_free == 5'(i)) begin
          state[i]      <= S_HELD;
          pred_valid[i] <= hold_pred_valid;
          pred[i]       <= hold_pred;
          tail[i]       <= 1'b1;
          on_claim[i]   <= hold_on_claim;
          ev_wait[i]    <= '0;
          error[i]      <= 1'b0;
          joined[i]     <= 1'b0;
        end
        if (hold_valid && hold_pred_valid && hold_pred == 5'(i))
          tail[i] <= 1'b0;

        // entry or re-entry at CC
        if (cc_valid && cc_target == 5'(i)) begin
          state[i]   <= cc_fetch ? S_FETCH : S_HELD;
          ev_wait[i] <= cc_ev_wait & ~ev_release;
          if (cc_new) begin
            pred_valid[i] <= cc_pred_valid;
            pred[i]       <= cc_pred;
            tail[i]       <= cc_tail;
            on_claim[i]   <= 1'b0;
            error[i]      <= 1'b0;
            joined[i]     <= cc_pred_valid;
          end
        end
        if (cc_new && cc_pred_valid && cc_tail && cc_pred == 5'(i))
          tail[i] <= 1'b0;
      end
    end
  end

  // PAYLOAD
  // Each entry is written once per allocation, so it sits behind its own gate.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write_hold;
    logic write_cc;
    logic entry_clk;

    assign write_hold = hold_valid & (high_free == 5'(i));
    assign write_cc   = cc_new & (low_free == 5'(i));

    ftl_clock_gate u_gate (
      .clk_in  (clk),
      .enable  (write_hold | write_cc),
      .test_en (scan_en),
      .clk_out (entry_clk)
    );

    ftl_op_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= write_hold ? hold_op : cc_op;
    end

    assign payload[i] = stored;

    assign entry_valid[i] = state[i] != S_FREE;
    assign entry_key[i]   = payload[i].gpn[29:2];
    assign entry_tail[i]  = tail[i] & ~finishing[i];
  end

  // FREE COUNT
  logic [4:0] free_next;

  always_comb begin
    free_next = free_count;
    if (hold_valid)
      free_next = free_next - 5'd1;
    if (cc_new)
      free_next = free_next - 5'd1;
    if (finished)
      free_next = free_next + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      free_count <= 5'(DEPTH);
    else
      free_count <= free_next;
  end

  assign empty    = free_count == 5'(DEPTH);
  always_comb begin
    fill_key = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (fill_entry == 5'(i))
        fill_key = payload[i].gpn[29:2];
    end
  end

  // DRAIN OF THE CLAIMED LINE
  always_comb begin
    claim_pending = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && !on_claim[i] && entry_key[i] == claim_key)
        claim_pending = 1'b1;
    end
    claim_pending = claim_pending & claim_active;
  end

endmodule
