module engine_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        slot,
  input  logic [3:0]  phase,

  input  logic        read_valid,
  input  logic [2:0]  read_local,
  input  logic [3:0]  read_version,

  input  logic        wb_valid,
  input  logic [3:0]  wb_elem,
  input  logic [47:0] wb_data,
  input  logic [7:0]  wb_exp,
  input  logic [5:0]  wb_block,
  input  logic [3:0]  wb_version,

  input  logic        ld_valid,
  output logic        ld_ready,
  input  logic        ld_slot,
  input  logic [2:0]  ld_local,
  input  logic [3:0]  ld_elem,
  input  logic [47:0] ld_data,
  input  logic [7:0]  ld_exp,

  output logic [70:0] bus
);

  logic lane_write;
  assign lane_write = run && wb_valid;

  // load port, promised a cycle ahead
  // A write-back begins and ends only after phase 1 of a running tick, so in every other cycle
  // the next cycle's write-back valid is the present one. A load word is written only where that
  // rule leaves the port free, and the lane still has the port first. Note that a write-back
  // held by a freeze keeps the port closed until the engine runs again.
  always_ff @(posedge clk)
    if (rst) ld_ready <= 1'b0;
    else ld_ready <= !wb_valid && phase != 4'd1;

`ifndef SYNTHESIS
  logic       rst_before, run_before, wb_before;
  logic [3:0] phase_before;

  always @(posedge clk) begin
    if (!rst && !rst_before && wb_valid != wb_before && !(run_before && phase_before == 4'd1))
      $fatal(1, "bank %0d: a write-back begins or ends off the tick", BANK);
    if (!rst && ld_valid && ld_ready && lane_write)
      $fatal(1, "bank %0d: a load word meets a write-back", BANK);
    rst_before <= rst;
    run_before <= run;
    wb_before <= wb_valid;
    phase_before <= phase;
  end
`endif

  // block global index of every local position
  function automatic logic [5:0] block_at(input logic [2:0] position);
    logic [2:0] bi, bj;
    bi = position;
    bj = 3'(int'(position) + BANK);
    if (int'(position) + BANK > 7) begin
      bi = position + 3'd1;
      bj = 3'(int'(position) + 1 + BANK - 9);
    end
    return {bi, bj};
  endfunction

  // Every block the lane writes back lies in this bank, so its row alone gives its position.
  function automatic logic [2:0] local_at(input logic [2:0] row);
    return int'(row) + BANK > 8 ? row - 3'd1 : row;
  endfunction

  // store, each element with its block exponent in the upper bits of the word
  // The schedule checker rules out a read and a write of one element in the same cycle.
  logic        write_en;
  logic [8:0]  write_addr;
  logic [55:0] write_data;

  always_comb begin
    if (lane_write) begin
      write_en = 1'b1;
      write_addr = {slot, 1'b0, local_at(wb_block[5:3]), wb_elem};
      write_data = {wb_exp, wb_data};
    end else begin
      write_en = ld_valid && ld_ready;
      write_addr = {ld_slot, 1'b0, ld_local, ld_elem};
      write_data = {ld_exp, ld_data};
    end
  end

  // reads, three cycles to the bus
  // Only a read the tick word asks for is enabled, since an idle read may address the word that a
  // write-back or a load word is written to.
  logic        read_en;
  logic [55:0] read_data;
  logic [1:0]  tag_valid;
  logic [13:0] tag [2];

  assign read_en = run && read_valid;

  ram_sdp #(.WIDTH(56), .DEPTH(512)) u_store (
    .clk,
    .write_enable(write_en), .write_address(write_addr), .write_data,
    .read_enable(read_en), .read_address({slot, 1'b0, read_local, phase}),
    .output_enable(run), .read_data
  );

  always_ff @(posedge clk)
    if (run) begin
      tag[0] <= {block_at(read_local), read_version, phase};
      tag[1] <= tag[0];
    end

  always_ff @(posedge clk)
    if (rst) tag_valid <= '0;
    else if (run) tag_valid <= {tag_valid[0], read_en};

  // a write-back is shown on the bus in place of a read
  always_ff @(posedge clk)
    if (rst) bus <= '0;
    else if (run) begin
      if (wb_valid)
        bus <= {1'b1, wb_block, wb_version, wb_elem, wb_exp, wb_data};
      else if (tag_valid[1])
        bus <= {1'b1, tag[1], read_data};
      else
        bus <= '0;
    end

endmodule
