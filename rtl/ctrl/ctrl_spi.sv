module ctrl_spi (
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        req_valid,
  output logic        req_write,
  output logic [14:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic [31:0] rsp_data,
  input  logic        rsp_load
);

  logic       sck, cs_n, mosi, sck_last;
  logic       rise;
  logic [5:0] bits;
  logic [31:0] shift_in;
  logic [31:0] shift_out;
  logic       reading;

  // the pins and the last SCK level are sampled through the reset, so an edge
  // is seen only between two samples of the pin: SCK held high through the
  // reset is no edge, and one that rises as the reset ends still is
  ctrl_sync #(.WIDTH(3), .RESET(1'b0)) u_pins (
    .clk (clk),
    .rst (rst),
    .d   ({spi_sck, spi_cs_n, spi_mosi}),
    .q   ({sck, cs_n, mosi})
  );

  assign rise = sck && !sck_last && !cs_n;

  always_ff @(posedge clk)
    sck_last <= sck;

  // the write data is taken from the shift register in the cycle after the
  // last data bit, long before the next rising edge
  assign req_wdata = shift_in;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bits      <= '0;
      shift_in  <= '0;
      reading   <= 1'b0;
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_addr  <= '0;
      shift_out <= '0;
      spi_miso  <= 1'b0;
    end else begin
      req_valid <= 1'b0;
      if (rsp_load)
        shift_out <= rsp_data;

      if (cs_n) begin
        bits     <= '0;
        reading  <= 1'b0;
        spi_miso <= 1'b0;
      end else if (rise) begin
        shift_in <= {shift_in[30:0], mosi};
        if (bits != 6'd63)
          bits <= bits + 6'd1;

        // command complete: a read is taken here, a write after its data
        if (bits == 6'd15) begin
          req_addr <= {shift_in[13:0], mosi};
          reading  <= shift_in[14];
          if (shift_in[14]) begin
            req_valid <= 1'b1;
            req_write <= 1'b0;
          end
        end
        if (bits == 6'd47 && !reading) begin
          req_valid <= 1'b1;
          req_write <= 1'b1;
        end

        // the next read bit is driven right after the host has sampled the
        // previous one, which leaves most of an SCK period for the pad delay
        if (reading && bits >= 6'd23 && bits < 6'd55) begin
          spi_miso  <= shift_out[31];
          shift_out <= {shift_out[30:0], 1'b0};
        end else begin
          spi_miso <= 1'b0;
        end
      end
    end

endmodule
