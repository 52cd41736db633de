// Flip-flop synchronizer for levels that come from another clock domain.
module synchronizer #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1_q;               // first stage, may go metastable
  logic [WIDTH-1:0] stage_q [2:STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_q <= RESET_VALUE;
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_q[stage] <= RESET_VALUE;
      end
    end else begin
      stage1_q <= async_in;
      stage_q[2] <= stage1_q;
      for (int stage = 3; stage <= STAGES; stage++) begin
        stage_q[stage] <= stage_q[stage-1];
      end
    end
  end

  assign sync_out = stage_q[STAGES];

endmodule
