// Configuration receiver

module sde_config_rx
  import sde_pkg::*;
(
  input  logic    clk,
  input  logic    rst,
  input  logic    commit_req,
  input  config_t commit_data,
  output logic    commit_ack,
  output logic    reload_req,
  output config_t staged_config,
  output logic    loaded
);

  logic request_sync;
  logic copy;

  // Synchronize the request
  sde_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (commit_req),
    .q   (request_sync)
  );

  // Copy on the first cycle of a new request
  assign copy = request_sync & ~commit_ack;

  // Follow the request with the acknowledge, and request a reload from the first
  // cycle out of reset until the first copy. The request stays low in reset, so
  // that the APB side starts no transfer that the core cannot acknowledge.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
      reload_req <= 1'b0;
      loaded <= 1'b0;
    end else begin
      commit_ack <= request_sync;
      reload_req <= ~loaded & ~copy;
      loaded <= loaded | copy;
    end
  end

  // Stage the committed copy
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_config <= CONFIG_DEFAULT;
    end else if (copy) begin
      staged_config <= commit_data;
    end
  end

endmodule
