// Dense matcher

module sde_dense
  import sde_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         test_enable,

  // The dense path reads only the frame size, cost limit and penalty table of a bank
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t      config_bank0,
  input  config_t      config_bank1,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         plane_free,
  input  logic         plane_wr_en,
  input  logic [7:0]   plane_wr_addr,
  input  plane_t       plane_wr_data,
  input  logic         band_valid,
  input  logic [7:0]   band_index,
  input  logic         band_last,
  input  logic         band_bank,

  input  logic         dl_valid,
  output logic         dl_ready,
  input  logic [127:0] dl_desc,
  input  logic [9:0]   dl_col,
  input  logic [9:0]   dl_row,
  input  logic         dl_bank,

  input  logic         dr_valid,
  output logic         dr_ready,
  input  logic [127:0] dr_desc,
  input  logic [9:0]   dr_col,
  input  logic [9:0]   dr_row,
  input  logic         dr_bank,

  output logic [63:0]  m_disp_tdata,
  output logic         m_disp_tvalid,
  input  logic         m_disp_tready,
  output logic         m_disp_tlast,
  output logic         m_disp_tuser,
  output logic         frame_done
);

  localparam int LEFT_DEPTH = 6;
  localparam int RIGHT_DEPTH = 4;
  localparam int PIXEL_BITS = 33;
  localparam int SUPPORT_ENTRIES = 5;
  localparam int ENTRY_BITS = 3;
  localparam int SECOND_PASS = 11 - LANES;
  localparam int LATENCY = 10;
  localparam int LATENCY_LIMIT = 18;

  // Allocated pixel
  typedef struct packed {
    logic [7:0] cell_index;
    logic [3:0] x;
    logic [3:0] y;
    logic       upper;
    logic [9:0] u;
    logic       parity;
    logic       row_last;
    logic       band_last;
    logic       frame_first;
    logic       frame_last;
    logic       bank;
  } pixel_t;

  // Queued descriptor
  typedef struct packed {
    logic         bank;
    logic [9:0]   column;
    logic [127:0] descriptor;
  } queued_t;

  // Frame fields of both banks
  logic [1:0][7:0]       width_beats;
  logic [1:0][9:0]       height;
  logic [1:0][12:0]      cost_limit;
  logic [1:0][7:0][7:0]  penalty;

  // Inlets
  logic [3:0]            left_count;
  queued_t               left_head;
  logic [2:0]            left_claimed;
  logic [3:0]            right_count;
  queued_t [1:0]         right_head;
  logic [1:0]            right_pop;

  // Plane store
  logic                  plane_ce;
  logic [7:0]            plane_addr;
  logic [127:0]          plane_rdata;

  // The spare bits of the plane word are never read
  /* verilator lint_off UNUSEDSIGNAL */
  plane_t                plane_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Walker
  logic                  cell_request;
  logic [7:0]            cell_address;
  logic                  cell_grant;
  logic                  allocate_valid;
  logic                  allocate_ready;
  pixel_t                allocate_pixel;
  logic                  allocate_plane_valid;
  logic [3:0][6:0]       allocate_disparity;

  // Support prefetch
  logic                  head_valid;
  pixel_t                head_pixel;
  logic [3:0]            head_usable;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [3:0][127:0]     support_column;
  logic [3:0][127:0]     dm_s4_support;
  logic [1:0]            support_request;
  logic [1:0][5:0]       support_word;
  logic [1:0]            support_grant;

  // Issue
  logic                  left_available;
  logic                  credit_ready;
  logic                  beat_start;
  logic                  issue;

  // Ring banks
  logic [1:0]            window_read;
  logic [1:0][5:0]       window_word;
  logic [1:0]            ring_ce;
  logic [1:0]            ring_we;
  logic [1:0][5:0]       ring_addr;
  logic [255:0]          ring_wdata;
  logic [1:0][255:0]     ring_rdata;

  // Pair writes and fetch progress
  logic [8:0]            write_pair;
  logic                  write_parity;
  logic                  pair_last;
  logic                  write_allowed;
  logic                  write_grant;
  logic [1:0]            write_here;
  logic [1:0]            support_waiting;
  logic [9:0]            fetch_u;
  logic                  fetch_parity;

  // Pipeline
  logic                  dm_s0_valid;
  pixel_t                dm_s0_pixel;
  logic [ENTRY_BITS-1:0] dm_s0_entry;
  logic [3:0]            dm_s0_support_usable;

  logic                  dm_s1_valid;
  logic [3:0]            dm_s1_x;
  logic [3:0]            dm_s1_y;
  logic                  dm_s1_upper;
  logic [9:0]            dm_s1_u;
  logic                  dm_s1_parity;
  logic                  dm_s1_row_last;
  logic                  dm_s1_frame_first;
  logic                  dm_s1_frame_last;
  logic                  dm_s1_bank;
  logic [ENTRY_BITS-1:0] dm_s1_entry;
  logic [3:0]            dm_s1_support_usable;

  logic                  dm_s2_valid;
  logic [9:0]            dm_s2_u;
  logic                  dm_s2_parity;
  logic                  dm_s2_row_last;
  logic                  dm_s2_frame_first;
  logic                  dm_s2_frame_last;
  logic                  dm_s2_bank;
  logic [ENTRY_BITS-1:0] dm_s2_entry;
  logic [3:0]            dm_s2_support_usable;
  logic [3:0][6:0]       dm_s2_disparity;
  logic                  dm_s2_plane_valid;
  logic [6:0]            prior;
  logic signed [10:0]    window_start;
  logic [6:0]            window_in_range;
  logic [3:0][2:0]       support_index;

  logic                  dm_s3_valid;
  logic [9:0]            dm_s3_u;
  logic                  dm_s3_parity;
  logic                  dm_s3_row_last;
  logic                  dm_s3_frame_first;
  logic                  dm_s3_frame_last;
  logic                  dm_s3_bank;
  logic [ENTRY_BITS-1:0] dm_s3_entry;
  logic [3:0]            dm_s3_support_usable;
  logic [3:0][6:0]       dm_s3_disparity;
  logic [6:0]            dm_s3_prior;
  logic [6:0]            dm_s3_usable;

  logic                  dm_s4_valid;
  logic [9:0]            dm_s4_u;
  logic                  dm_s4_parity;
  logic                  dm_s4_row_last;
  logic                  dm_s4_frame_first;
  logic                  dm_s4_frame_last;
  logic                  dm_s4_bank;
  logic [3:0]            dm_s4_support_usable;
  logic [3:0][6:0]       dm_s4_disparity;
  logic [6:0]            dm_s4_prior;
  logic [3:0][2:0]       dm_s4_index;
  logic [6:0]            dm_s4_usable;

  logic                  dm_s5_valid;
  logic [9:0]            dm_s5_u;
  logic                  dm_s5_row_last;
  logic                  dm_s5_frame_first;
  logic                  dm_s5_frame_last;
  logic                  dm_s5_bank;
  logic [3:0]            dm_s5_support_usable;
  logic [3:0][6:0]       dm_s5_disparity;
  logic [6:0]            dm_s5_prior;
  logic [3:0][2:0]       dm_s5_index;
  logic [6:0]            dm_s5_usable;

  logic                  dm_s6_valid;
  logic [2:0]            dm_s6_position;
  logic                  dm_s6_row_last;
  logic                  dm_s6_frame_first;
  logic                  dm_s6_frame_last;
  logic                  dm_s6_bank;
  logic [6:0]            dm_s6_prior;
  logic [6:0]            dm_s6_usable;

  logic                  dm_s7_valid;
  logic [2:0]            dm_s7_position;
  logic                  dm_s7_row_last;
  logic                  dm_s7_frame_first;
  logic                  dm_s7_frame_last;
  logic                  dm_s7_bank;

  logic                  dm_s8_valid;
  logic [2:0]            dm_s8_position;
  logic                  dm_s8_row_last;
  logic                  dm_s8_frame_first;
  logic                  dm_s8_frame_last;
  logic                  dm_s8_bank;

  logic                  dm_s9_valid;
  logic [2:0]            dm_s9_position;
  logic                  dm_s9_row_last;
  logic                  dm_s9_frame_first;
  logic                  dm_s9_frame_last;
  logic [6:0]            dm_s9_disparity;
  logic                  dm_s9_ok;

  // Candidate select and lanes
  logic [6:0][127:0]     window_column;
  logic                  select_bank;
  logic [7:0][7:0]       select_penalty;
  logic [6:0]            select_prior;
  logic [LANES-1:0][12:0] lane_cost;
  logic [LANES-1:0][6:0] lane_disparity;
  logic [LANES-1:0]      lane_usable;

  logic                  beat_loaded;
  logic                  beat_direct;

  assign width_beats = {config_bank1.width_beats, config_bank0.width_beats};
  assign height = {config_bank1.height, config_bank0.height};
  assign cost_limit = {config_bank1.cost_limit, config_bank0.cost_limit};
  assign penalty = {config_bank1.penalty, config_bank0.penalty};

  // Queue the left descriptors
  sde_dense_inlet #(
    .WIDTH (139),
    .DEPTH (LEFT_DEPTH),
    .READS (1)
  ) u_left_inlet (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (dl_valid),
    .in_ready    (dl_ready),
    .in_data     ({dl_bank, dl_col, dl_desc}),
    .count       (left_count),
    .head        (left_head),
    .pop         ({1'b0, dm_s6_valid})
  );

  always_ff @(posedge clk) begin
    if (rst)
      left_claimed <= '0;
    else
      left_claimed <= left_claimed + {2'd0, issue} - {2'd0, dm_s6_valid};
  end

  // Queue the right descriptors
  sde_dense_inlet #(
    .WIDTH (139),
    .DEPTH (RIGHT_DEPTH),
    .READS (2)
  ) u_right_inlet (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (dr_valid),
    .in_ready    (dr_ready),
    .in_data     ({dr_bank, dr_col, dr_desc}),
    .count       (right_count),
    .head        (right_head),
    .pop         (right_pop)
  );

  // Arbitrate the plane store
  assign cell_grant = cell_request & ~dm_s0_valid;
  assign plane_ce = plane_wr_en | dm_s0_valid | cell_grant;
  assign plane_addr = plane_wr_en ? plane_wr_addr : (dm_s0_valid ? dm_s0_pixel.cell_index : cell_address);

  sde_sram_256x128 plane (
    .clk   (clk),
    .ce    (plane_ce),
    .we    (plane_wr_en),
    .addr  (plane_addr),
    .wdata (plane_wr_data),
    .rdata (plane_rdata)
  );

  assign plane_word = plane_rdata;

  // Track the loaded band
  always_ff @(posedge clk) begin
    if (rst)
      plane_free <= 1'b1;
    else if (band_valid)
      plane_free <= 1'b0;
    else if (dm_s0_valid && dm_s0_pixel.band_last)
      plane_free <= 1'b1;
  end

  // Walk the cells and pixels
  sde_dense_walker u_walker (
    .clk                  (clk),
    .rst                  (rst),
    .width_beats          (width_beats),
    .height               (height),
    .band_valid           (band_valid),
    .band_index           (band_index),
    .band_last            (band_last),
    .band_bank            (band_bank),
    .cell_request         (cell_request),
    .cell_address         (cell_address),
    .cell_grant           (cell_grant),
    .cell_plane_valid     (plane_word.valid),
    .cell_disparity       ({plane_word.disp_d, plane_word.disp_c, plane_word.disp_b, plane_word.disp_a}),
    .write_parity         (write_parity),
    .write_pair           (write_pair),
    .allocate_valid       (allocate_valid),
    .allocate_ready       (allocate_ready),
    .allocate_u           (allocate_pixel.u),
    .allocate_x           (allocate_pixel.x),
    .allocate_y           (allocate_pixel.y),
    .allocate_cell        (allocate_pixel.cell_index),
    .allocate_parity      (allocate_pixel.parity),
    .allocate_row_last    (allocate_pixel.row_last),
    .allocate_band_last   (allocate_pixel.band_last),
    .allocate_frame_first (allocate_pixel.frame_first),
    .allocate_frame_last  (allocate_pixel.frame_last),
    .allocate_bank        (allocate_pixel.bank),
    .allocate_plane_valid (allocate_plane_valid),
    .allocate_disparity   (allocate_disparity)
  );

  assign allocate_pixel.upper = allocate_pixel.x >= allocate_pixel.y;

  // Prefetch the support columns
  sde_dense_support #(
    .PAYLOAD    (PIXEL_BITS),
    .ENTRIES    (SUPPORT_ENTRIES),
    .INDEX_BITS (ENTRY_BITS)
  ) u_support (
    .clk                  (clk),
    .rst                  (rst),
    .test_enable          (test_enable),
    .allocate_valid       (allocate_valid),
    .allocate_ready       (allocate_ready),
    .allocate_payload     (allocate_pixel),
    .allocate_u           (allocate_pixel.u),
    .allocate_plane_valid (allocate_plane_valid),
    .allocate_disparity   (allocate_disparity),
    .head_valid           (head_valid),
    .head_payload         (head_pixel),
    .head_usable          (head_usable),
    .head_entry           (head_entry),
    .issue                (issue),
    .retire               (dm_s3_valid),
    .select_entry         (dm_s3_entry),
    .column               (support_column),
    .read_request         (support_request),
    .read_word            (support_word),
    .read_grant           (support_grant),
    .read_data            (ring_rdata)
  );

  // Issue one pixel every other cycle
  assign left_available = left_count > {1'b0, left_claimed};
  assign beat_start = head_pixel.u[2:0] == 3'd0;
  assign issue = head_valid & left_available & (credit_ready | ~beat_start) & ~dm_s0_valid;

  // Enter the plane read
  always_ff @(posedge clk) begin
    dm_s0_pixel <= head_pixel;
    dm_s0_entry <= head_entry;
    dm_s0_support_usable <= head_usable;
  end

  // Evaluate the plane
  always_ff @(posedge clk) begin
    dm_s1_x <= dm_s0_pixel.x;
    dm_s1_y <= dm_s0_pixel.y;
    dm_s1_upper <= dm_s0_pixel.upper;
    dm_s1_u <= dm_s0_pixel.u;
    dm_s1_parity <= dm_s0_pixel.parity;
    dm_s1_row_last <= dm_s0_pixel.row_last;
    dm_s1_frame_first <= dm_s0_pixel.frame_first;
    dm_s1_frame_last <= dm_s0_pixel.frame_last;
    dm_s1_bank <= dm_s0_pixel.bank;
    dm_s1_entry <= dm_s0_entry;
    dm_s1_support_usable <= dm_s0_support_usable;
  end

  sde_prior u_prior (
    .clk      (clk),
    .disp_a   (plane_word.disp_a),
    .upper_a  (plane_word.upper_a),
    .upper_b  (plane_word.upper_b),
    .lower_a  (plane_word.lower_a),
    .lower_b  (plane_word.lower_b),
    .x        (dm_s1_x),
    .y        (dm_s1_y),
    .upper    (dm_s1_upper),
    .dm_s1_u  (dm_s1_u),
    .prior    (prior),
    .start    (window_start),
    .in_range (window_in_range)
  );

  // Round, clamp and plan the fetch
  always_ff @(posedge clk) begin
    dm_s2_u <= dm_s1_u;
    dm_s2_parity <= dm_s1_parity;
    dm_s2_row_last <= dm_s1_row_last;
    dm_s2_frame_first <= dm_s1_frame_first;
    dm_s2_frame_last <= dm_s1_frame_last;
    dm_s2_bank <= dm_s1_bank;
    dm_s2_entry <= dm_s1_entry;
    dm_s2_support_usable <= dm_s1_support_usable;
    dm_s2_disparity <= {plane_word.disp_d, plane_word.disp_c, plane_word.disp_b, plane_word.disp_a};
    dm_s2_plane_valid <= plane_word.valid;
  end

  sde_dense_window u_window (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .dm_s2_valid       (dm_s2_valid),
    .start             (window_start),
    .in_range          (window_in_range),
    .dm_s2_first       (dm_s2_u == 10'd0),
    .dm_s2_plane_valid (dm_s2_plane_valid),
    .dm_s4_valid       (dm_s4_valid),
    .dm_s3_usable      (dm_s3_usable),
    .read_enable       (window_read),
    .read_word         (window_word),
    .read_data         (ring_rdata),
    .column            (window_column)
  );

  // Fetch the first slots
  always_ff @(posedge clk) begin
    dm_s3_u <= dm_s2_u;
    dm_s3_parity <= dm_s2_parity;
    dm_s3_row_last <= dm_s2_row_last;
    dm_s3_frame_first <= dm_s2_frame_first;
    dm_s3_frame_last <= dm_s2_frame_last;
    dm_s3_bank <= dm_s2_bank;
    dm_s3_entry <= dm_s2_entry;
    dm_s3_support_usable <= dm_s2_support_usable;
    dm_s3_disparity <= dm_s2_disparity;
    dm_s3_prior <= prior;
  end

  // Index the support penalties
  for (genvar c = 0; c < 4; c++) begin : g_support_index
    logic [7:0] distance;

    assign distance = (dm_s3_disparity[c] > dm_s3_prior)
                    ? {1'b0, dm_s3_disparity[c]} - {1'b0, dm_s3_prior}
                    : {1'b0, dm_s3_prior} - {1'b0, dm_s3_disparity[c]};
    assign support_index[c] = (distance > 8'd7) ? 3'd7 : distance[2:0];
  end

  // Fetch the second slots
  always_ff @(posedge clk) begin
    dm_s4_u <= dm_s3_u;
    dm_s4_parity <= dm_s3_parity;
    dm_s4_row_last <= dm_s3_row_last;
    dm_s4_frame_first <= dm_s3_frame_first;
    dm_s4_frame_last <= dm_s3_frame_last;
    dm_s4_bank <= dm_s3_bank;
    dm_s4_support_usable <= dm_s3_support_usable;
    dm_s4_disparity <= dm_s3_disparity;
    dm_s4_prior <= dm_s3_prior;
    dm_s4_index <= support_index;
    dm_s4_usable <= dm_s3_usable;
  end

  // Stage the support columns.
  // Copying them out here frees the entry two cycles before candidate select.
  for (genvar c = 0; c < 4; c++) begin : g_support_stage
    logic support_clk;

    sde_clock_gate u_support_gate (
      .clk         (clk),
      .enable      (dm_s3_valid),
      .test_enable (test_enable),
      .gated_clk   (support_clk)
    );

    always_ff @(posedge support_clk) begin
      dm_s4_support[c] <= support_column[c];
    end
  end

  // Advance the fetch pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_u <= '0;
      fetch_parity <= 1'b0;
    end else if (dm_s4_valid) begin
      fetch_u <= dm_s4_row_last ? 10'd0 : dm_s4_u + 10'd1;
      fetch_parity <= dm_s4_parity ^ dm_s4_row_last;
    end
  end

  // Find the last pair of a row
  assign pair_last = {1'b0, right_head[1].column} == {width_beats[right_head[1].bank], 3'b000} - 11'd1;

  // Gate the ring writes.
  // Pair q replaces the word of pair q - 128 only after every pixel up to column 2q - 128
  // has fetched, and never ahead of the fetch row.
  assign write_allowed = (right_count >= 4'd2)
                       & (write_parity == fetch_parity)
                       & ((write_pair < 9'd128) | (fetch_u > {write_pair - 9'd64, 1'b0}));
  assign write_grant = write_allowed & ~window_read[write_pair[0]] & ~support_waiting[write_pair[0]];
  assign right_pop = write_grant ? 2'd2 : 2'd0;
  assign ring_wdata = {right_head[1].descriptor, right_head[0].descriptor};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pair <= '0;
      write_parity <= 1'b0;
    end else if (write_grant) begin
      write_pair <= pair_last ? 9'd0 : write_pair + 9'd1;
      write_parity <= write_parity ^ pair_last;
    end
  end

  // Arbitrate each bank.
  // A support read refused once goes ahead of pair writes, which can run up to 128 columns
  // early. The write decision sees only that registered flag, not the live request.
  for (genvar b = 0; b < 2; b++) begin : g_ring
    assign write_here[b] = write_grant & (write_pair[0] == 1'(b));
    assign support_grant[b] = support_request[b] & ~window_read[b] & ~write_here[b];
    assign ring_ce[b] = window_read[b] | write_here[b] | support_grant[b];
    assign ring_we[b] = write_here[b];
    assign ring_addr[b] = window_read[b] ? window_word[b] : (write_here[b] ? write_pair[6:1] : support_word[b]);
  end

  // Flag support reads that lost their bank
  always_ff @(posedge clk) begin
    if (rst)
      support_waiting <= '0;
    else
      support_waiting <= support_request & ~support_grant;
  end

  sde_sram_64x256 ring_dense0 (
    .clk   (clk),
    .ce    (ring_ce[0]),
    .we    (ring_we[0]),
    .addr  (ring_addr[0]),
    .wdata (ring_wdata),
    .rdata (ring_rdata[0])
  );

  sde_sram_64x256 ring_dense1 (
    .clk   (clk),
    .ce    (ring_ce[1]),
    .we    (ring_we[1]),
    .addr  (ring_addr[1]),
    .wdata (ring_wdata),
    .rdata (ring_rdata[1])
  );

  // Select the candidates
  always_ff @(posedge clk) begin
    dm_s5_u <= dm_s4_u;
    dm_s5_row_last <= dm_s4_row_last;
    dm_s5_frame_first <= dm_s4_frame_first;
    dm_s5_frame_last <= dm_s4_frame_last;
    dm_s5_bank <= dm_s4_bank;
    dm_s5_support_usable <= dm_s4_support_usable;
    dm_s5_disparity <= dm_s4_disparity;
    dm_s5_prior <= dm_s4_prior;
    dm_s5_index <= dm_s4_index;
    dm_s5_usable <= dm_s4_usable;
  end

  // Share the lane registers between passes
  assign select_bank = dm_s5_valid ? dm_s5_bank : dm_s6_bank;
  assign select_penalty = penalty[select_bank];
  assign select_prior = dm_s5_valid ? dm_s5_prior : dm_s6_prior;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [127:0] first_right;
    logic [7:0]   first_penalty;
    logic [6:0]   first_disparity;
    logic         first_usable;
    logic [127:0] second_right;
    logic [7:0]   second_penalty;
    logic [6:0]   second_disparity;
    logic         second_usable;

    // Assign the first pass
    if (lane < 4) begin : g_support
      assign first_right = dm_s4_support[lane];
      assign first_penalty = select_penalty[dm_s5_index[lane]];
      assign first_disparity = dm_s5_disparity[lane];
      assign first_usable = dm_s5_support_usable[lane];
    end else begin : g_window
      assign first_right = window_column[10 - lane];
      assign first_penalty = select_penalty[(lane >= 7) ? lane - 7 : 7 - lane];
      assign first_disparity = select_prior + 7'(lane) - 7'd7;
      assign first_usable = dm_s5_usable[lane - 4];
    end

    // Assign the second pass.
    // Unused lanes load no column, and the last lane takes the first pass winner in the argmin.
    if (lane < SECOND_PASS) begin : g_second
      assign second_right = window_column[SECOND_PASS - 1 - lane];
      assign second_penalty = select_penalty[(LANES + lane >= 7) ? LANES + lane - 7 : 7 - LANES - lane];
      assign second_disparity = select_prior + 7'(LANES + lane) - 7'd7;
      assign second_usable = dm_s6_valid & dm_s6_usable[LANES + lane - 4];
    end else begin : g_idle
      assign second_right = first_right;
      assign second_penalty = first_penalty;
      assign second_disparity = first_disparity;
      assign second_usable = 1'b0;
    end

    sde_dense_lane u_lane (
      .clk            (clk),
      .test_enable    (test_enable),
      .load           (dm_s5_valid | (dm_s6_valid & (lane < SECOND_PASS))),
      .left           (left_head.descriptor),
      .right          (dm_s5_valid ? first_right : second_right),
      .penalty        (dm_s5_valid ? first_penalty : second_penalty),
      .disparity      (dm_s5_valid ? first_disparity : second_disparity),
      .usable         (dm_s5_valid ? first_usable : second_usable),
      .cost           (lane_cost[lane]),
      .cost_disparity (lane_disparity[lane]),
      .cost_usable    (lane_usable[lane])
    );
  end

  always_ff @(posedge clk) begin
    dm_s6_position <= dm_s5_u[2:0];
    dm_s6_row_last <= dm_s5_row_last;
    dm_s6_frame_first <= dm_s5_frame_first;
    dm_s6_frame_last <= dm_s5_frame_last;
    dm_s6_bank <= dm_s5_bank;
    dm_s6_prior <= dm_s5_prior;
    dm_s6_usable <= dm_s5_usable;
  end

  // Reduce both passes
  sde_dense_argmin #(
    .LANES (LANES)
  ) u_argmin (
    .clk             (clk),
    .cost            (lane_cost),
    .disparity       (lane_disparity),
    .usable          (lane_usable),
    .dm_s7_valid     (dm_s7_valid),
    .dm_s8_limit     (cost_limit[dm_s8_bank]),
    .dm_s9_disparity (dm_s9_disparity),
    .dm_s9_ok        (dm_s9_ok)
  );

  always_ff @(posedge clk) begin
    dm_s7_position <= dm_s6_position;
    dm_s7_row_last <= dm_s6_row_last;
    dm_s7_frame_first <= dm_s6_frame_first;
    dm_s7_frame_last <= dm_s6_frame_last;
    dm_s7_bank <= dm_s6_bank;
    dm_s8_position <= dm_s7_position;
    dm_s8_row_last <= dm_s7_row_last;
    dm_s8_frame_first <= dm_s7_frame_first;
    dm_s8_frame_last <= dm_s7_frame_last;
    dm_s8_bank <= dm_s7_bank;
    dm_s9_position <= dm_s8_position;
    dm_s9_row_last <= dm_s8_row_last;
    dm_s9_frame_first <= dm_s8_frame_first;
    dm_s9_frame_last <= dm_s8_frame_last;
  end

  // Advance the stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      dm_s0_valid <= 1'b0;
      dm_s1_valid <= 1'b0;
      dm_s2_valid <= 1'b0;
      dm_s3_valid <= 1'b0;
      dm_s4_valid <= 1'b0;
      dm_s5_valid <= 1'b0;
      dm_s6_valid <= 1'b0;
      dm_s7_valid <= 1'b0;
      dm_s8_valid <= 1'b0;
      dm_s9_valid <= 1'b0;
    end else begin
      dm_s0_valid <= issue;
      dm_s1_valid <= dm_s0_valid;
      dm_s2_valid <= dm_s1_valid;
      dm_s3_valid <= dm_s2_valid;
      dm_s4_valid <= dm_s3_valid;
      dm_s5_valid <= dm_s4_valid;
      dm_s6_valid <= dm_s5_valid;
      dm_s7_valid <= dm_s6_valid;
      dm_s8_valid <= dm_s7_valid;
      dm_s9_valid <= dm_s8_valid;
    end
  end

  // Pack the output beats
  sde_stream_out u_stream_out (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .test_enable       (test_enable),
    .credit_take       (issue & beat_start),
    .credit_ready      (credit_ready),
    .dm_s9_valid       (dm_s9_valid),
    .dm_s9_position    (dm_s9_position),
    .dm_s9_row_last    (dm_s9_row_last),
    .dm_s9_frame_first (dm_s9_frame_first),
    .dm_s9_frame_last  (dm_s9_frame_last),
    .dm_s9_disparity   (dm_s9_disparity),
    .dm_s9_ok          (dm_s9_ok),
    .m_disp_tdata      (m_disp_tdata),
    .m_disp_tvalid     (m_disp_tvalid),
    .m_disp_tready     (m_disp_tready),
    .m_disp_tlast      (m_disp_tlast),
    .m_disp_tuser      (m_disp_tuser),
    .frame_done        (frame_done),
    .beat_loaded       (beat_loaded),
    .beat_direct       (beat_direct)
  );

  // Contract checks
  logic [31:0]      cycle_count;
  logic [3:0][31:0] read_time;
  logic [1:0]       read_time_head;
  logic [1:0]       read_time_tail;
  logic [31:0]      beat_age;
  logic             dl_seen;
  logic [9:0]       dl_last_column;
  logic [9:0]       dl_last_row;
  logic             dl_last_bank;
  logic             dr_seen;
  logic [9:0]       dr_last_column;
  logic [9:0]       dr_last_row;
  logic             dr_last_bank;

  assign beat_age = cycle_count + 32'd1 - read_time[read_time_head];

  // Time each beat from its last plane read.
  // A beat that meets no backpressure leaves exactly LATENCY cycles after the plane read of
  // its last pixel, and the interface allows at most LATENCY_LIMIT.
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
      read_time_head <= '0;
      read_time_tail <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      if (dm_s0_valid && dm_s0_pixel.u[2:0] == 3'd7) begin
        read_time[read_time_tail] <= cycle_count;
        read_time_tail <= read_time_tail + 2'd1;
      end
      if (beat_loaded) begin
        read_time_head <= read_time_head + 2'd1;
        if (beat_direct) begin
          assert (beat_age == 32'(LATENCY));
          assert (beat_age <= 32'(LATENCY_LIMIT));
        end
      end
    end
  end

  // Check the plane store handshake
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!plane_wr_en || plane_free);
      assert (!(plane_wr_en && (dm_s0_valid || cell_grant)));
      assert (!band_valid || plane_free);
    end
  end

  // Match descriptors to pixels
  always_ff @(posedge clk) begin
    if (!rst && dm_s5_valid) begin
      assert (left_head.column == dm_s5_u);
      assert (left_head.bank == dm_s5_bank);
    end
    if (!rst && write_grant) begin
      assert (right_head[0].column == {write_pair, 1'b0});
      assert (right_head[1].column == {write_pair, 1'b1});
      assert (right_head[0].bank == right_head[1].bank);
    end
  end

  // Check the raster order
  always_ff @(posedge clk) begin
    if (rst) begin
      dl_seen <= 1'b0;
      dr_seen <= 1'b0;
    end else begin
      if (dl_valid && dl_ready) begin
        if (dl_seen && {1'b0, dl_last_column} == {width_beats[dl_last_bank], 3'b000} - 11'd1)
          assert (dl_col == 10'd0 && (dl_row == dl_last_row + 10'd1 || dl_row == 10'd0));
        else if (dl_seen)
          assert (dl_col == dl_last_column + 10'd1 && dl_row == dl_last_row && dl_bank == dl_last_bank);
        dl_seen <= 1'b1;
        dl_last_column <= dl_col;
        dl_last_row <= dl_row;
        dl_last_bank <= dl_bank;
      end
      if (dr_valid && dr_ready) begin
        if (dr_seen && {1'b0, dr_last_column} == {width_beats[dr_last_bank], 3'b000} - 11'd1)
          assert (dr_col == 10'd0 && (dr_row == dr_last_row + 10'd1 || dr_row == 10'd0));
        else if (dr_seen)
          assert (dr_col == dr_last_column + 10'd1 && dr_row == dr_last_row && dr_bank == dr_last_bank);
        dr_seen <= 1'b1;
        dr_last_column <= dr_col;
        dr_last_row <= dr_row;
        dr_last_bank <= dr_bank;
      end
    end
  end

endmodule
