// Support matcher

module sde_support
  import sde_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  // The height, dense cost limit and penalty fields belong to other units.
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t      config_bank0,
  input  config_t      config_bank1,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         sup_valid,
  output logic         sup_ready,
  input  logic [127:0] sup_left,
  input  logic [127:0] sup_right,
  input  logic [9:0]   sup_col,
  input  logic [7:0]   sup_row,
  input  logic         sup_last_col,
  input  logic         sup_last_row,
  input  logic         sup_bank,

  output logic         pt_valid,
  input  logic         pt_ready,
  output logic [7:0]   pt_index,
  output logic [6:0]   pt_disp,
  output logic         pt_ok,

  output logic         row_valid,
  input  logic         row_ready,
  output logic [7:0]   row_index,
  output logic         row_last,
  output logic         row_bank
);

  localparam int QUEUE_DEPTH = 30;
  localparam int FIFO_DEPTH = 8;
  localparam logic [11:0] NO_COST = 12'hFFF;

  typedef enum logic [2:0] {
    STATE_INPUT,
    STATE_SELECT,
    STATE_TAKE,
    STATE_FETCH,
    STATE_RESOLVE,
    STATE_ISSUE,
    STATE_DRAIN,
    STATE_EMIT
  } state_t;

  // Lane sum after one tree level
  typedef struct packed {
    logic [15:0]     negative;
    logic [7:0][8:0] sums;
  } partial_t;

  state_t state;

  // Row context
  logic [4:0]   ratio;
  logic [1:0]   tolerance;
  logic [6:0]   last_beat;
  logic [9:0]   last_col;
  logic [7:0]   row_index_held;
  logic         row_last_held;
  logic         row_bank_held;

  // Column intake
  logic         accept;
  logic [3:0]   phase;
  logic         stop;
  logic [127:0] stage_left;
  logic [127:0] stage_right;
  logic         stage_clk;
  logic         evict_valid;
  logic [8:0]   evict_pair;

  // Grid points of the step
  logic [1:0][127:0] point_left;
  logic [1:0]        point_clk;
  logic [9:0]        point_col;
  logic [7:1]        point_index;
  logic [1:0]        point_present;
  logic [1:0]        search_present;
  logic [9:0]        search_col;
  logic [7:1]        search_index;

  // Step context
  logic         final_step;
  logic         first_phase;
  logic [9:0]   stop_col;
  logic [8:0]   stop_pair;
  logic [10:0]  next_stop;

  // Rings
  logic         left_ce;
  logic         left_we;
  logic [5:0]   left_addr;
  logic [255:0] left_rdata;
  logic         right_ce;
  logic         right_we;
  logic [5:0]   right_addr;
  logic [255:0] right_rdata;

  // Extensions
  logic              extension_clear;
  logic [7:0][255:0] left_extension;
  logic [7:0][8:0]   left_tag;
  logic [7:0]        left_live;
  logic [7:0][255:0] right_extension;
  logic [7:0][8:0]   right_tag;
  logic [7:0]        right_live;

  // Check queue
  logic            insert_valid;
  logic            insert_slot;
  logic            insert_move;
  logic            insert_request;
  logic [9:0]      insert_column;
  logic [6:0]      insert_disp;
  logic [7:0]      insert_index;
  logic [1:0]      pop;
  logic [2:0]      head_valid;
  logic [2:0][9:0] head_column;
  logic [2:0][6:0] head_disp;
  logic [2:0][7:0] head_index;
  logic            partner_skip;
  logic            partner_valid;
  logic [9:0]      partner_column;
  logic [6:0]      partner_disp;
  logic [7:0]      partner_index;
  logic [8:0]      head_pair;
  logic            queue_full;
  logic            queue_inserting;
  logic [1:0]      head_ready;
  logic            head_due;
  logic [1:0]      head_missed;

  // Selection
  logic         queue_settled;
  logic [1:0]   take;
  logic         run_search;
  logic         fifo_room;
  logic         launch;
  logic         finish;
  logic         extra_sweep;
  logic         head_in_flight;
  logic         head_known;
  logic         resolve;
  logic [1:0]   take_held;
  logic         skip_held;
  logic         search_held;
  logic [9:0]   high_column;
  logic [9:0]   high_pair;

  // Active checks
  logic [1:0]        check_valid;
  logic [1:0][9:0]   check_column;
  logic [1:0][6:0]   check_disp;
  logic [1:0][7:0]   check_index;
  logic [1:0][127:0] check_right;
  logic [1:0]        check_load;
  logic [1:0]        check_clk;

  // Sweep and fetch issue
  logic         search_run;
  logic [8:0]   search_pair;
  logic [8:0]   search_low;
  logic         search_issue;
  logic         search_end;
  logic         verify_run;
  logic [8:0]   verify_pair;
  logic [8:0]   verify_low;
  logic [8:0]   verify_high;
  logic         verify_issue;
  logic         verify_end;
  logic         fetch_issue;
  logic         fetch_slot;
  logic [8:0]   fetch_pair;
  logic         right_read;
  logic [8:0]   right_pair;
  logic         sweep_done;

  // Stage 0 ring read data
  logic         sm_s0_search_valid;
  logic         sm_s0_search_first;
  logic         sm_s0_search_last;
  logic         sm_s0_right_read;
  logic         sm_s0_right_from_extension;
  logic [7:0]   sm_s0_right_slot;
  logic [8:0]   sm_s0_right_pair;
  logic         sm_s0_fetch_valid;
  logic         sm_s0_fetch_slot;
  logic         sm_s0_verify_valid;
  logic         sm_s0_verify_first;
  logic         sm_s0_verify_last;
  logic         sm_s0_verify_from_extension;
  logic [7:0]   sm_s0_verify_slot;
  logic [8:0]   sm_s0_verify_pair;

  // Stage 1 ring words
  logic [255:0] sm_s1_search_word;
  logic [255:0] sm_s1_verify_word;
  logic         search_word_clk;
  logic         verify_word_clk;
  logic         sm_s1_search_valid;
  logic         sm_s1_search_first;
  logic         sm_s1_search_last;
  logic [8:0]   sm_s1_search_pair;
  logic         sm_s1_fetch_valid;
  logic         sm_s1_fetch_slot;
  logic         sm_s1_verify_valid;
  logic         sm_s1_verify_first;
  logic         sm_s1_verify_last;
  logic [8:0]   sm_s1_verify_pair;
  logic [1:0][1:0] search_use;
  logic [1:0][6:0] search_disp;
  logic [1:0][1:0] verify_use;
  logic [1:0][6:0] verify_disp;

  // Stage 2 lane sums
  logic              sm_s2_search_valid;
  logic              sm_s2_search_first;
  logic              sm_s2_search_last;
  logic [1:0][1:0]   sm_s2_search_use;
  logic [1:0][6:0]   sm_s2_search_disp;
  partial_t [1:0][1:0] sm_s2_search_sum;
  logic              sm_s2_verify_valid;
  logic              sm_s2_verify_first;
  logic              sm_s2_verify_last;
  logic [1:0][1:0]   sm_s2_verify_use;
  logic [1:0][6:0]   sm_s2_verify_disp;
  partial_t [1:0][1:0] sm_s2_verify_sum;

  // Stage 3 lane costs
  logic              sm_s3_search_valid;
  logic              sm_s3_search_first;
  logic              sm_s3_search_last;
  logic [1:0][1:0]   sm_s3_search_use;
  logic [1:0][6:0]   sm_s3_search_disp;
  logic [1:0][1:0][11:0] sm_s3_search_cost;
  logic              sm_s3_verify_valid;
  logic              sm_s3_verify_first;
  logic              sm_s3_verify_last;
  logic [1:0][1:0]   sm_s3_verify_use;
  logic [1:0][6:0]   sm_s3_verify_disp;
  logic [1:0][1:0][11:0] sm_s3_verify_cost;

  // Stage 4 running minima
  logic              sm_s4_search_done;
  logic [1:0][11:0]  sm_s4_search_best_cost;
  logic [1:0][6:0]   sm_s4_search_best_disp;
  logic [1:0][11:0]  sm_s4_search_second_cost;
  logic              sm_s4_verify_done;
  logic [1:0][11:0]  sm_s4_verify_best_cost;
  logic [1:0][6:0]   sm_s4_verify_best_disp;
  logic [1:0]        sm_s4_verify_check_valid;
  logic [1:0][6:0]   sm_s4_verify_check_disp;
  logic [1:0][7:0]   sm_s4_verify_check_index;
  logic [1:0][9:0]   sm_s4_verify_check_column;

  // Stage 5 result slots
  logic [1:0]        sm_s5_search_valid;
  logic [1:0]        sm_s5_search_pass;
  logic [1:0][6:0]   sm_s5_search_disp;
  logic [1:0][9:0]   sm_s5_search_column;
  logic [1:0][7:0]   sm_s5_search_index;
  logic [1:0]        sm_s5_verify_valid;
  logic [1:0]        sm_s5_verify_ok;
  logic [1:0][6:0]   sm_s5_verify_disp;
  logic [1:0][7:0]   sm_s5_verify_index;
  logic [1:0]        search_pass;
  logic [1:0]        verify_ok;
  logic              pass_pending;
  logic              search_busy;
  logic              verify_busy;

  // Remembered check results
  logic [1:0]        memo_valid;
  logic [1:0][9:0]   memo_column;
  logic [1:0][6:0]   memo_disp;
  logic [1:0]        memo_match;
  logic [6:0]        known_disp;
  logic              resolved_valid;
  logic [7:0]        resolved_index;
  logic [6:0]        resolved_disp;
  logic              resolved_ok;

  // Point output
  logic [FIFO_DEPTH-1:0][15:0] fifo_entry;
  logic [2:0]   fifo_write;
  logic [2:0]   fifo_read;
  logic [3:0]   fifo_count;
  logic         fifo_push;
  logic         fifo_pop;
  logic [15:0]  fifo_data;
  logic [4:0]   emit_select;

  // Latch the row configuration
  always_ff @(posedge clk) begin
    if (accept && sup_col == 10'd0) begin
      ratio <= sup_bank ? config_bank1.ratio : config_bank0.ratio;
      tolerance <= sup_bank ? config_bank1.lr_tolerance : config_bank0.lr_tolerance;
      last_beat <= (sup_bank ? config_bank1.width_beats[6:0] : config_bank0.width_beats[6:0]) - 7'd1;
      row_index_held <= sup_row;
      row_last_held <= sup_last_row;
      row_bank_held <= sup_bank;
    end
  end

  assign last_col = {last_beat, 3'b111};

  // Accept columns until a stop
  assign sup_ready = state == STATE_INPUT;
  assign accept = sup_valid && sup_ready;
  assign stop = accept && (sup_last_col || phase == 4'd5);

  always_ff @(posedge clk) begin
    if (rst)
      phase <= '0;
    else if (state == STATE_EMIT)
      phase <= '0;
    else if (accept)
      phase <= phase == 4'd9 ? 4'd0 : phase + 4'd1;
  end

  // Hold the even column
  sde_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (accept && !sup_col[0]),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_left <= sup_left;
    stage_right <= sup_right;
  end

  // Hold the grid point descriptors
  for (genvar p = 0; p < 2; p++) begin : g_point
    sde_clock_gate u_point_gate (
      .clk         (clk),
      .enable      (accept && phase == 4'(5 * p)),
      .test_enable (test_enable),
      .gated_clk   (point_clk[p])
    );

    logic [127:0] descriptor;

    always_ff @(posedge point_clk[p]) begin
      descriptor <= sup_left;
    end

    assign point_left[p] = descriptor;
  end

  always_ff @(posedge clk) begin
    if (accept && phase == 4'd0) begin
      point_col <= sup_col;
      point_index <= sup_col == 10'd0 ? 7'd0 : point_index + 7'd1;
    end
  end

  // Record the stop column
  always_ff @(posedge clk) begin
    if (stop) begin
      stop_col <= sup_col;
      final_step <= sup_last_col;
      point_present[0] <= phase <= 4'd5;
      point_present[1] <= phase == 4'd5;
      next_stop <= sup_last_col || {1'b0, sup_col} + 11'd10 > {1'b0, last_col}
                 ? {1'b0, last_col}
                 : {1'b0, sup_col} + 11'd10;
    end
  end

  assign stop_pair = stop_col[9:1];

  // Read each word one column before it is overwritten and copy it into the extension, so the
  // last 16 evicted columns stay available to every sweep.
  always_ff @(posedge clk) begin
    if (rst)
      evict_valid <= 1'b0;
    else
      evict_valid <= accept && !sup_col[0] && sup_col[9:7] != 3'd0;
    evict_pair <= sup_col[9:1] - 9'd64;
  end

  assign extension_clear = state == STATE_EMIT;

  sde_support_extension u_left_extension (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .clear        (extension_clear),
    .write_enable (evict_valid),
    .write_pair   (evict_pair),
    .write_word   (left_rdata),
    .words        (left_extension),
    .tags         (left_tag),
    .live         (left_live)
  );

  sde_support_extension u_right_extension (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .clear        (extension_clear),
    .write_enable (evict_valid),
    .write_pair   (evict_pair),
    .write_word   (right_rdata),
    .words        (right_extension),
    .tags         (right_tag),
    .live         (right_live)
  );

  // Drive the left ring
  always_comb begin
    left_ce = 1'b0;
    left_we = 1'b0;
    left_addr = verify_pair[5:0];
    if (accept) begin
      left_ce = 1'b1;
      left_we = sup_col[0];
      left_addr = sup_col[6:1];
    end else if (verify_issue) begin
      left_ce = 1'b1;
    end
  end

  sde_sram_64x256 ring_sup_left (
    .clk   (clk),
    .ce    (left_ce),
    .we    (left_we),
    .addr  (left_addr),
    .wdata ({sup_left, stage_left}),
    .rdata (left_rdata)
  );

  // Drive the right ring
  assign right_read = fetch_issue || search_issue;
  assign right_pair = fetch_issue ? fetch_pair : search_pair;

  always_comb begin
    right_ce = 1'b0;
    right_we = 1'b0;
    right_addr = right_pair[5:0];
    if (accept) begin
      right_ce = 1'b1;
      right_we = sup_col[0];
      right_addr = sup_col[6:1];
    end else if (right_read) begin
      right_ce = 1'b1;
    end
  end

  sde_sram_64x256 ring_sup_right (
    .clk   (clk),
    .ce    (right_ce),
    .we    (right_we),
    .addr  (right_addr),
    .wdata ({sup_right, stage_right}),
    .rdata (right_rdata)
  );

  // Queue checks by deadline
  sde_support_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .insert_valid  (insert_valid),
    .insert_column (insert_column),
    .insert_disp   (insert_disp),
    .insert_index  (insert_index),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_column   (head_column),
    .head_disp     (head_disp),
    .head_index    (head_index),
    .inserting     (queue_inserting),
    .full          (queue_full)
  );

  // Pair the first head with the next check of another column. Checks of one column give one
  // result, and the remembered result finishes the rest.
  assign partner_skip = head_column[1] == head_column[0];
  assign partner_valid = partner_skip ? head_valid[2] && head_column[2] != head_column[0] : head_valid[1];
  assign partner_column = partner_skip ? head_column[2] : head_column[1];
  assign partner_disp = partner_skip ? head_disp[2] : head_disp[1];
  assign partner_index = partner_skip ? head_index[2] : head_index[1];

  // Classify both checks
  assign head_ready[0] = final_step || {1'b0, head_column[0]} + 11'd127 <= {1'b0, stop_col};
  assign head_ready[1] = final_step || {1'b0, partner_column} + 11'd127 <= {1'b0, stop_col};
  assign head_missed[0] = {1'b0, head_column[0]} + 11'd143 < {1'b0, stop_col};
  assign head_missed[1] = {1'b0, partner_column} + 11'd143 < {1'b0, stop_col};

  assign head_pair = head_column[0][9:1];
  assign head_due = {1'b0, head_column[0]} + 11'd143 < next_stop;

  // Choose the next sweep
  assign queue_settled = !((first_phase || final_step) && (search_busy || pass_pending));
  assign run_search = first_phase && point_present[0];
  assign take[0] = head_valid[0] && (final_step || (first_phase ? head_ready[0] : head_due));
  assign take[1] = take[0] && partner_valid && head_ready[1];
  assign fifo_room = fifo_count == 4'd0 && !resolved_valid;
  assign launch = state == STATE_SELECT && queue_settled && !head_in_flight && !head_known
               && (take[0] || run_search) && fifo_room;
  assign finish = state == STATE_SELECT && queue_settled && !head_in_flight && !head_known
               && !(take[0] || run_search);

  // Resolve a head whose column was just checked, after any sweep of that column completes
  assign head_in_flight = verify_busy && head_valid[0]
                       && ((check_valid[0] && check_column[0] == head_column[0])
                        || (check_valid[1] && check_column[1] == head_column[0]));
  assign memo_match[0] = memo_valid[0] && memo_column[0] == head_column[0];
  assign memo_match[1] = memo_valid[1] && memo_column[1] == head_column[0];
  assign head_known = head_valid[0] && memo_match != 2'b00;
  assign known_disp = memo_match[0] ? memo_disp[0] : memo_disp[1];
  assign resolve = state == STATE_SELECT && queue_settled && !head_in_flight && head_known && fifo_room;
  assign extra_sweep = final_step || (head_valid[0] && head_due);

  always_ff @(posedge clk) begin
    if (launch) begin
      take_held <= take;
      skip_held <= partner_skip;
      search_held <= run_search;
    end
  end

  // Sequence the steps
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_INPUT;
      first_phase <= 1'b0;
    end else begin
      case (state)
        STATE_INPUT: begin
          if (stop) begin
            state <= STATE_SELECT;
            first_phase <= 1'b1;
          end
        end
        STATE_SELECT: begin
          if (resolve) begin
            state <= STATE_RESOLVE;
          end else if (launch) begin
            first_phase <= 1'b0;
            state <= STATE_TAKE;
          end else if (finish && final_step) begin
            state <= STATE_DRAIN;
          end else if (finish) begin
            state <= STATE_INPUT;
          end
        end
        STATE_TAKE: begin
          if (take_held[1])
            state <= STATE_FETCH;
          else
            state <= STATE_ISSUE;
        end
        STATE_FETCH: begin
          state <= STATE_ISSUE;
        end
        STATE_RESOLVE: begin
          state <= STATE_SELECT;
        end
        STATE_ISSUE: begin
          if (sweep_done && extra_sweep)
            state <= STATE_SELECT;
          else if (sweep_done)
            state <= STATE_INPUT;
        end
        STATE_DRAIN: begin
          if (!search_busy && !verify_busy && sm_s5_search_valid == 2'b00
              && sm_s5_verify_valid == 2'b00 && !resolved_valid && fifo_count == 4'd0)
            state <= STATE_EMIT;
        end
        STATE_EMIT: begin
          if (row_ready)
            state <= STATE_INPUT;
        end
        default: state <= STATE_INPUT;
      endcase
    end
  end

  // Copy the step's points for the sweep. The next stop can arrive before its results.
  always_ff @(posedge clk) begin
    if (state == STATE_TAKE && search_held) begin
      search_present <= point_present;
      search_col <= point_col;
      search_index <= point_index;
    end
  end

  // Pop the taken checks a cycle after the choice, which keeps the head comparisons off the
  // queue's shift path.
  always_comb begin
    case (state)
      STATE_TAKE: pop = !take_held[1] ? {1'b0, take_held[0]} : skip_held ? 2'd3 : 2'd2;
      STATE_RESOLVE: pop = 2'd1;
      default: pop = 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      check_valid <= 2'b00;
    else if (state == STATE_TAKE)
      check_valid <= take_held;
    if (state == STATE_TAKE) begin
      check_column <= {partner_column, head_column[0]};
      check_disp <= {partner_disp, head_disp[0]};
      check_index <= {partner_index, head_index[0]};
    end
  end

  // Fetch the right descriptors through the sweep path
  assign fetch_issue = (state == STATE_TAKE && take_held[0]) || state == STATE_FETCH;
  assign fetch_slot = state == STATE_FETCH;
  assign fetch_pair = state == STATE_FETCH ? check_column[1][9:1] : head_pair;

  for (genvar x = 0; x < 2; x++) begin : g_check
    assign check_load[x] = sm_s1_fetch_valid && sm_s1_fetch_slot == 1'(x);

    sde_clock_gate u_check_gate (
      .clk         (clk),
      .enable      (check_load[x]),
      .test_enable (test_enable),
      .gated_clk   (check_clk[x])
    );

    logic [127:0] descriptor;

    always_ff @(posedge check_clk[x]) begin
      descriptor <= sm_s1_search_word[128*check_column[x][0] +: 128];
    end

    assign check_right[x] = descriptor;
  end

  // Set up both sweeps
  assign high_column = take_held[1] ? partner_column : head_column[0];
  assign high_pair = 10'(({1'b0, high_column} + 11'd127) >> 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      search_run <= 1'b0;
      verify_run <= 1'b0;
    end else if (state == STATE_TAKE) begin
      search_run <= search_held;
      verify_run <= take_held[0];
    end else begin
      if (search_issue && search_end)
        search_run <= 1'b0;
      if (verify_issue && verify_end)
        verify_run <= 1'b0;
    end
    if (state == STATE_TAKE) begin
      search_pair <= stop_pair;
      search_low <= point_col[9:7] == 3'd0 ? 9'd0 : point_col[9:1] - 9'd64;
      verify_pair <= head_pair;
      verify_low <= head_pair;
      verify_high <= high_pair > {1'b0, stop_pair} ? stop_pair : high_pair[8:0];
    end else begin
      if (search_issue)
        search_pair <= search_pair - 9'd1;
      if (verify_issue)
        verify_pair <= verify_pair + 9'd1;
    end
  end

  assign search_issue = state == STATE_ISSUE && search_run;
  assign search_end = search_pair == search_low;
  assign verify_issue = state == STATE_ISSUE && verify_run;
  assign verify_end = verify_pair == verify_high;
  assign sweep_done = (!search_run || search_end) && (!verify_run || verify_end);

  // Align control with the ring read data
  always_ff @(posedge clk) begin
    if (rst) begin
      sm_s0_search_valid <= 1'b0;
      sm_s0_fetch_valid <= 1'b0;
      sm_s0_right_read <= 1'b0;
      sm_s0_verify_valid <= 1'b0;
    end else begin
      sm_s0_search_valid <= search_issue;
      sm_s0_fetch_valid <= fetch_issue;
      sm_s0_right_read <= right_read;
      sm_s0_verify_valid <= verify_issue;
    end
    sm_s0_search_first <= search_pair == stop_pair;
    sm_s0_search_last <= search_end;
    sm_s0_right_pair <= right_pair;
    sm_s0_right_from_extension <= stop_pair - right_pair > 9'd63;
    sm_s0_right_slot <= stop_pair - right_pair > 9'd63 ? 8'd1 << right_pair[2:0] : 8'd0;
    sm_s0_fetch_slot <= fetch_slot;
    sm_s0_verify_first <= verify_pair == verify_low;
    sm_s0_verify_last <= verify_end;
    sm_s0_verify_pair <= verify_pair;
    sm_s0_verify_from_extension <= stop_pair - verify_pair > 9'd63;
    sm_s0_verify_slot <= stop_pair - verify_pair > 9'd63 ? 8'd1 << verify_pair[2:0] : 8'd0;
  end

  // Select the ring or an extension slot with one-hot selects, each of which reaches 256 inputs
  function automatic logic [255:0] pick_word(logic [255:0] ring, logic use_ring, logic [7:0][255:0] slots,
                                             logic [7:0] slot);
    logic [255:0] word;
    word = ring & {256{use_ring}};
    for (int k = 0; k < 8; k++) begin
      word = word | (slots[k] & {256{slot[k]}});
    end
    return word;
  endfunction

  // Register the ring or extension word
  sde_clock_gate u_search_word_gate (
    .clk         (clk),
    .enable      (sm_s0_right_read),
    .test_enable (test_enable),
    .gated_clk   (search_word_clk)
  );

  sde_clock_gate u_verify_word_gate (
    .clk         (clk),
    .enable      (sm_s0_verify_valid),
    .test_enable (test_enable),
    .gated_clk   (verify_word_clk)
  );

  always_ff @(posedge search_word_clk) begin
    sm_s1_search_word <= pick_word(right_rdata, !sm_s0_right_from_extension, right_extension, sm_s0_right_slot);
  end

  always_ff @(posedge verify_word_clk) begin
    sm_s1_verify_word <= pick_word(left_rdata, !sm_s0_verify_from_extension, left_extension, sm_s0_verify_slot);
  end

  // Advance stage 1 control
  always_ff @(posedge clk) begin
    if (rst) begin
      sm_s1_search_valid <= 1'b0;
      sm_s1_fetch_valid <= 1'b0;
      sm_s1_verify_valid <= 1'b0;
    end else begin
      sm_s1_search_valid <= sm_s0_search_valid;
      sm_s1_fetch_valid <= sm_s0_fetch_valid;
      sm_s1_verify_valid <= sm_s0_verify_valid;
    end
    sm_s1_search_first <= sm_s0_search_first;
    sm_s1_search_last <= sm_s0_search_last;
    sm_s1_search_pair <= sm_s0_right_pair;
    sm_s1_fetch_slot <= sm_s0_fetch_slot;
    sm_s1_verify_first <= sm_s0_verify_first;
    sm_s1_verify_last <= sm_s0_verify_last;
    sm_s1_verify_pair <= sm_s0_verify_pair;
  end

  // Find each lane's disparity
  for (genvar n = 0; n < 2; n++) begin : g_distance
    logic [10:0] point_column;
    logic [10:0] search_odd;
    logic [10:0] search_even;
    logic [10:0] verify_even;
    logic [10:0] verify_odd;

    assign point_column = {1'b0, search_col} + 11'(5 * n);
    assign search_odd = point_column - {1'b0, sm_s1_search_pair, 1'b1};
    assign search_even = point_column - {1'b0, sm_s1_search_pair, 1'b0};
    assign search_use[n] = {search_present[n] && search_odd <= 11'd127, search_present[n] && search_even <= 11'd127};
    assign search_disp[n] = search_odd[6:0];

    assign verify_even = {1'b0, sm_s1_verify_pair, 1'b0} - {1'b0, check_column[n]};
    assign verify_odd = {1'b0, sm_s1_verify_pair, 1'b1} - {1'b0, check_column[n]};
    assign verify_use[n] = {check_valid[n] && verify_odd <= 11'd127, check_valid[n] && verify_even <= 11'd127};
    assign verify_disp[n] = verify_even[6:0];
  end

  // Add the pair sums and the negative bytes in one tree
  function automatic logic [11:0] pair_total(partial_t partial);
    logic [11:0] total;
    total = '0;
    for (int g = 0; g < 8; g++) begin
      total = total + 12'(partial.sums[g]);
    end
    for (int b = 0; b < 16; b++) begin
      total = total + 12'(partial.negative[b]);
    end
    return total;
  endfunction

  // Run the eight SAD lanes up to one tree level
  for (genvar n = 0; n < 2; n++) begin : g_lane_pair
    for (genvar h = 0; h < 2; h++) begin : g_lane_half
      logic [15:0][7:0] search_folded;
      logic [15:0]      search_negative;
      logic [7:0][8:0]  search_pair_sum;
      logic [15:0][7:0] verify_folded;
      logic [15:0]      verify_negative;
      logic [7:0][8:0]  verify_pair_sum;

      // Fold each difference to its ones' complement and mark the negative ones, whose
      // missing 1 is added in the next stage.
      for (genvar b = 0; b < 16; b++) begin : g_byte
        logic [8:0] search_difference;
        logic [8:0] verify_difference;

        assign search_difference = {1'b0, sm_s1_search_word[128*h + 8*b +: 8]} - {1'b0, point_left[n][8*b +: 8]};
        assign search_negative[b] = search_difference[8];
        assign search_folded[b] = search_difference[7:0] ^ {8{search_difference[8]}};

        assign verify_difference = {1'b0, sm_s1_verify_word[128*h + 8*b +: 8]} - {1'b0, check_right[n][8*b +: 8]};
        assign verify_negative[b] = verify_difference[8];
        assign verify_folded[b] = verify_difference[7:0] ^ {8{verify_difference[8]}};
      end

      // Add the folded bytes in pairs.
      // The rest of the tree is in the next stage, which has the slack for it.
      for (genvar g = 0; g < 8; g++) begin : g_pair
        assign search_pair_sum[g] = {1'b0, search_folded[2*g]} + {1'b0, search_folded[2*g+1]};
        assign verify_pair_sum[g] = {1'b0, verify_folded[2*g]} + {1'b0, verify_folded[2*g+1]};
      end

      always_ff @(posedge clk) begin
        sm_s2_search_sum[n][h] <= {search_negative, search_pair_sum};
        sm_s2_verify_sum[n][h] <= {verify_negative, verify_pair_sum};
      end

      // Finish the SAD tree
      always_ff @(posedge clk) begin
        sm_s3_search_cost[n][h] <= pair_total(sm_s2_search_sum[n][h]);
        sm_s3_verify_cost[n][h] <= pair_total(sm_s2_verify_sum[n][h]);
      end
    end
  end

  // Advance stage 2 control
  always_ff @(posedge clk) begin
    if (rst) begin
      sm_s2_search_valid <= 1'b0;
      sm_s2_verify_valid <= 1'b0;
    end else begin
      sm_s2_search_valid <= sm_s1_search_valid;
      sm_s2_verify_valid <= sm_s1_verify_valid;
    end
    sm_s2_search_first <= sm_s1_search_first;
    sm_s2_search_last <= sm_s1_search_last;
    sm_s2_search_use <= search_use;
    sm_s2_search_disp <= search_disp;
    sm_s2_verify_first <= sm_s1_verify_first;
    sm_s2_verify_last <= sm_s1_verify_last;
    sm_s2_verify_use <= verify_use;
    sm_s2_verify_disp <= verify_disp;
  end

  // Advance stage 3 control
  always_ff @(posedge clk) begin
    if (rst) begin
      sm_s3_search_valid <= 1'b0;
      sm_s3_verify_valid <= 1'b0;
    end else begin
      sm_s3_search_valid <= sm_s2_search_valid;
      sm_s3_verify_valid <= sm_s2_verify_valid;
    end
    sm_s3_search_first <= sm_s2_search_first;
    sm_s3_search_last <= sm_s2_search_last;
    sm_s3_search_use <= sm_s2_search_use;
    sm_s3_search_disp <= sm_s2_search_disp;
    sm_s3_verify_first <= sm_s2_verify_first;
    sm_s3_verify_last <= sm_s2_verify_last;
    sm_s3_verify_use <= sm_s2_verify_use;
    sm_s3_verify_disp <= sm_s2_verify_disp;
  end

  // Compare both disparities of a check
  function automatic logic agrees(logic [6:0] found, logic [6:0] expected, logic [1:0] limit);
    logic [7:0] gap;
    gap = {1'b0, found} - {1'b0, expected};
    return gap[7] ? -gap <= {6'd0, limit} : gap <= {6'd0, limit};
  endfunction

  for (genvar n = 0; n < 2; n++) begin : g_minimum
    logic [11:0] search_even;
    logic [11:0] search_odd;
    logic        search_even_use;
    logic        search_odd_use;
    logic        odd_below_best;
    logic        even_below_best;
    logic        odd_below_second;
    logic        even_below_second;
    logic        odd_below_check;
    logic        even_below_check;
    logic        even_first;
    logic        odd_first;
    logic        pair_wins;
    logic        other_below_best;
    logic        pair_below_second;
    logic [11:0] pair_cost;
    logic [11:0] other_cost;
    logic [11:0] held_best;
    logic [11:0] held_second;

    // Only the sign of the margin is used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] margin;
    /* verilator lint_on UNUSEDSIGNAL */

    // Compare raw costs and apply the lane masks afterwards, which keeps muxes off the
    // comparator inputs.
    assign search_even = sm_s3_search_cost[n][0];
    assign search_odd = sm_s3_search_cost[n][1];
    assign search_even_use = sm_s3_search_use[n][0];
    assign search_odd_use = sm_s3_search_use[n][1];
    assign odd_below_best = search_odd_use && (sm_s3_search_first || search_odd < sm_s4_search_best_cost[n]);
    assign even_below_best = search_even_use && (sm_s3_search_first || search_even < sm_s4_search_best_cost[n]);
    assign odd_below_second = search_odd_use && (sm_s3_search_first || search_odd < sm_s4_search_second_cost[n]);
    assign even_below_second = search_even_use && (sm_s3_search_first || search_even < sm_s4_search_second_cost[n]);

    // Pick the pair winner, the odd column holding the lower disparity
    assign even_first = search_even_use && (!search_odd_use || search_even < search_odd);
    assign pair_wins = even_first ? even_below_best : odd_below_best;
    assign other_below_best = even_first ? odd_below_best : even_below_best;
    assign pair_below_second = even_first ? even_below_second : odd_below_second;
    assign pair_cost = even_first ? search_even : search_odd;
    assign other_cost = even_first ? search_odd : search_even;
    assign held_best = sm_s3_search_first ? NO_COST : sm_s4_search_best_cost[n];
    assign held_second = sm_s3_search_first ? NO_COST : sm_s4_search_second_cost[n];

    // Keep the left-to-right best and second. The sweep meets lower disparities first, so the
    // running best wins a tie.
    always_ff @(posedge clk) begin
      if (sm_s3_search_valid && pair_wins) begin
        sm_s4_search_best_cost[n] <= pair_cost;
        sm_s4_search_best_disp[n] <= sm_s3_search_disp[n] + 7'(even_first);
        sm_s4_search_second_cost[n] <= other_below_best ? other_cost : held_best;
      end else if (sm_s3_search_valid) begin
        sm_s4_search_best_cost[n] <= held_best;
        sm_s4_search_second_cost[n] <= pair_below_second ? pair_cost : held_second;
      end
    end

    // Keep the right-to-left best, the even column holding the lower disparity
    assign odd_first = sm_s3_verify_use[n][1]
                    && (!sm_s3_verify_use[n][0] || sm_s3_verify_cost[n][1] < sm_s3_verify_cost[n][0]);
    assign even_below_check = sm_s3_verify_use[n][0]
                           && (sm_s3_verify_first || sm_s3_verify_cost[n][0] < sm_s4_verify_best_cost[n]);
    assign odd_below_check = sm_s3_verify_use[n][1]
                          && (sm_s3_verify_first || sm_s3_verify_cost[n][1] < sm_s4_verify_best_cost[n]);

    always_ff @(posedge clk) begin
      if (sm_s3_verify_valid && odd_first && odd_below_check) begin
        sm_s4_verify_best_cost[n] <= sm_s3_verify_cost[n][1];
        sm_s4_verify_best_disp[n] <= sm_s3_verify_disp[n] + 7'd1;
      end else if (sm_s3_verify_valid && !odd_first && even_below_check) begin
        sm_s4_verify_best_cost[n] <= sm_s3_verify_cost[n][0];
        sm_s4_verify_best_disp[n] <= sm_s3_verify_disp[n];
      end else if (sm_s3_verify_valid && sm_s3_verify_first) begin
        sm_s4_verify_best_cost[n] <= NO_COST;
      end
    end

    // Test the ratio as the sign of one sum, and the agreement
    assign margin = 18'(ratio) * 18'(sm_s4_search_second_cost[n]) + ~{2'b00, sm_s4_search_best_cost[n], 4'b0000};
    assign search_pass[n] = !margin[17];
    assign verify_ok[n] = agrees(sm_s4_verify_best_disp[n], sm_s4_verify_check_disp[n], tolerance);

    // Fill the result slots
    always_ff @(posedge clk) begin
      if (sm_s4_search_done) begin
        sm_s5_search_pass[n] <= search_pass[n];
        sm_s5_search_disp[n] <= sm_s4_search_best_disp[n];
        sm_s5_search_column[n] <= search_col + 10'(5 * n) - {3'd0, sm_s4_search_best_disp[n]};
        sm_s5_search_index[n] <= {search_index, 1'(n)};
      end
    end
  end

  // Advance stage 4 control
  always_ff @(posedge clk) begin
    if (rst) begin
      sm_s4_search_done <= 1'b0;
      sm_s4_verify_done <= 1'b0;
    end else begin
      sm_s4_search_done <= sm_s3_search_valid && sm_s3_search_last;
      sm_s4_verify_done <= sm_s3_verify_valid && sm_s3_verify_last;
    end
    if (sm_s3_verify_valid && sm_s3_verify_first) begin
      sm_s4_verify_check_valid <= check_valid;
      sm_s4_verify_check_disp <= check_disp;
      sm_s4_verify_check_index <= check_index;
      sm_s4_verify_check_column <= check_column;
    end
  end

  // Mark the result slots
  always_ff @(posedge clk) begin
    if (rst) begin
      sm_s5_search_valid <= 2'b00;
      sm_s5_verify_valid <= 2'b00;
    end else begin
      if (sm_s4_search_done)
        sm_s5_search_valid <= search_present;
      else
        sm_s5_search_valid <= sm_s5_search_valid & ~emit_select[4:3]
                            & ~(insert_move ? 2'(1 << insert_slot) : 2'b00);
      if (sm_s4_verify_done)
        sm_s5_verify_valid <= sm_s4_verify_check_valid;
      else
        sm_s5_verify_valid <= sm_s5_verify_valid & ~emit_select[1:0];
    end
    if (sm_s4_verify_done) begin
      sm_s5_verify_ok <= verify_ok;
      sm_s5_verify_disp <= sm_s4_verify_check_disp;
      sm_s5_verify_index <= sm_s4_verify_check_index;
    end
  end

  // Remember the last sweep's results
  always_ff @(posedge clk) begin
    if (rst || state == STATE_EMIT)
      memo_valid <= 2'b00;
    else if (sm_s4_verify_done)
      memo_valid <= sm_s4_verify_check_valid;
    if (sm_s4_verify_done) begin
      memo_column <= sm_s4_verify_check_column;
      memo_disp <= sm_s4_verify_best_disp;
    end
  end

  // Finish a resolved check
  always_ff @(posedge clk) begin
    if (rst)
      resolved_valid <= 1'b0;
    else if (state == STATE_RESOLVE)
      resolved_valid <= 1'b1;
    else if (emit_select[2])
      resolved_valid <= 1'b0;
    if (state == STATE_RESOLVE) begin
      resolved_index <= head_index[0];
      resolved_disp <= head_disp[0];
      resolved_ok <= agrees(known_disp, head_disp[0], tolerance);
    end
  end

  // Stage passing points for insertion
  assign insert_slot = !(sm_s5_search_valid[0] && sm_s5_search_pass[0]);
  assign insert_move = |(sm_s5_search_valid & sm_s5_search_pass) && (!insert_request || insert_valid);

  always_ff @(posedge clk) begin
    if (rst)
      insert_request <= 1'b0;
    else if (insert_move)
      insert_request <= 1'b1;
    else if (insert_valid)
      insert_request <= 1'b0;
    if (insert_move) begin
      insert_column <= sm_s5_search_column[insert_slot];
      insert_disp <= sm_s5_search_disp[insert_slot];
      insert_index <= sm_s5_search_index[insert_slot];
    end
  end

  // Insert new checks only between steps or in the row's last step, so no check runs in the
  // regular step that created it.
  assign pass_pending = |(sm_s5_search_valid & sm_s5_search_pass) || insert_request || queue_inserting;
  assign insert_valid = insert_request && !queue_inserting
                     && (state == STATE_INPUT || (state == STATE_SELECT && (first_phase || final_step)));

  assign search_busy = search_run || sm_s0_search_valid || sm_s1_search_valid || sm_s2_search_valid
                    || sm_s3_search_valid || sm_s4_search_done;
  assign verify_busy = verify_run || sm_s0_verify_valid || sm_s1_verify_valid || sm_s2_verify_valid
                    || sm_s3_verify_valid || sm_s4_verify_done;

  // Serialize results into the FIFO
  always_comb begin
    emit_select = 5'b00000;
    if (sm_s5_verify_valid[0])
      emit_select = 5'b00001;
    else if (sm_s5_verify_valid[1])
      emit_select = 5'b00010;
    else if (resolved_valid)
      emit_select = 5'b00100;
    else if (sm_s5_search_valid[0] && !sm_s5_search_pass[0])
      emit_select = 5'b01000;
    else if (sm_s5_search_valid[1] && !sm_s5_search_pass[1])
      emit_select = 5'b10000;
  end

  always_comb begin
    case (emit_select)
      5'b00001: fifo_data = {sm_s5_verify_index[0], sm_s5_verify_disp[0], sm_s5_verify_ok[0]};
      5'b00010: fifo_data = {sm_s5_verify_index[1], sm_s5_verify_disp[1], sm_s5_verify_ok[1]};
      5'b00100: fifo_data = {resolved_index, resolved_disp, resolved_ok};
      5'b01000: fifo_data = {sm_s5_search_index[0], sm_s5_search_disp[0], 1'b0};
      default: fifo_data = {sm_s5_search_index[1], sm_s5_search_disp[1], 1'b0};
    endcase
  end

  // A sweep or a resolve starts only with the FIFO and the resolved slot empty, so everything still
  // in flight, at most two sweeps or one sweep and a resolve, always fits.
  assign fifo_push = emit_select != 5'b00000;
  assign fifo_pop = pt_valid && pt_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push)
        fifo_write <= fifo_write + 3'd1;
      if (fifo_pop)
        fifo_read <= fifo_read + 3'd1;
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
    end
    if (fifo_push)
      fifo_entry[fifo_write] <= fifo_data;
  end

  assign pt_valid = fifo_count != 4'd0;
  assign {pt_index, pt_disp, pt_ok} = fifo_entry[fifo_read];

  // Present the row transfer
  assign row_valid = state == STATE_EMIT;
  assign row_index = row_index_held;
  assign row_last = row_last_held;
  assign row_bank = row_bank_held;

  // Check coverage and schedule
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (sm_s0_right_read && sm_s0_right_from_extension)
        assert (right_live[sm_s0_right_pair[2:0]] && right_tag[sm_s0_right_pair[2:0]] == sm_s0_right_pair);
      if (sm_s0_right_read && !sm_s0_right_from_extension)
        assert (sm_s0_right_pair <= stop_pair);
      if (sm_s0_verify_valid && sm_s0_verify_from_extension)
        assert (left_live[sm_s0_verify_pair[2:0]] && left_tag[sm_s0_verify_pair[2:0]] == sm_s0_verify_pair);
      if (sm_s0_verify_valid && !sm_s0_verify_from_extension)
        assert (sm_s0_verify_pair <= stop_pair);
      for (int x = 0; x < 2; x++) begin
        if (launch && take[x])
          assert (!head_missed[x]);
      end
      if (stop)
        assert (!(head_valid[0] && {1'b0, head_column[0]} + 11'd143 < {1'b0, sup_col}));
      for (int x = 0; x < 2; x++) begin
        if (verify_issue && verify_end && check_valid[x]) begin
          assert ({verify_low, 1'b0} <= check_column[x]);
          assert ({1'b0, verify_pair, 1'b1} >= {1'b0, check_column[x]} + 11'd127
                  || {verify_pair, 1'b1} == last_col);
        end
      end
      if (search_issue && search_end)
        assert ({1'b0, search_pair, 1'b0} + 11'd127 <= {1'b0, search_col} || search_pair == 9'd0);
      if (search_issue && search_pair == stop_pair)
        assert ({1'b0, stop_pair, 1'b1} >= {1'b0, search_col} + (search_present[1] ? 11'd5 : 11'd0));
      if (finish && !final_step)
        assert (!(head_valid[0] && head_due));
      if (finish && final_step)
        assert (head_valid == 3'b000);
      if (insert_valid)
        assert (!queue_full);
      if (fifo_push)
        assert (fifo_count != 4'(FIFO_DEPTH) || fifo_pop);
      if (sm_s4_search_done)
        assert (sm_s5_search_valid == 2'b00);
      if (sm_s4_verify_done)
        assert (sm_s5_verify_valid == 2'b00);
    end
  end

endmodule
