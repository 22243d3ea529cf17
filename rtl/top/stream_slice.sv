module stream_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             empty
);

  // A spare register takes the word that arrives while the output stalls, so in_ready comes
  // from a flip-flop and no combinational path crosses the slice in either direction.
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  assign in_ready = !spare_valid;
  assign empty = !out_valid && !spare_valid;

  always_ff @(posedge clk)
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && !spare_valid) begin
      spare_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (!out_valid || out_ready)
      out_data <= spare_valid ? spare_data : in_data;
    if (out_valid && !out_ready && !spare_valid)
      spare_data <= in_data;
  end

endmodule
