module ctrl_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] INIT = '0,
  parameter bit RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] chain [STAGES];
  logic             clear;

  // a chain without reset keeps sampling through the reset of its domain, so
  // its output holds the input's level, not INIT, when the reset ends
  assign clear = RESET && rst;

  always_ff @(posedge clk or posedge clear)
    if (clear) begin
      for (int i = 0; i < STAGES; i++)
        chain[i] <= INIT;
    end else begin
      chain[0] <= d;
      for (int i = 1; i < STAGES; i++)
        chain[i] <= chain[i-1];
    end

  assign q = chain[STAGES-1];

endmodule
