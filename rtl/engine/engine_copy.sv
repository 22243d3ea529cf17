module engine_copy (
  input  logic             clk,
  input  logic             run,

  input  logic [1:0][4:0]  take_select,
  input  logic [1:0][4:0]  take_index,
  input  logic [8:0][70:0] bus,
  input  logic [3:0]       bus_elem,

  input  logic [9:0]       cp_rd_addr,
  output logic [39:0]      cp_rd_data,
  input  logic [5:0]       cp_rd_block,
  output logic [7:0]       cp_rd_exp
);

  import engine_schedule::copy_slot;

  // the copy keeps 20 bits of each part, rounded, under the store exponent
  function automatic logic [19:0] copy_round(input logic [20:0] top);
    return top[20:1] + 20'(top[0] && top[20:1] != 20'h7ffff);
  endfunction

  // bus capture, then rounding, then the write into the copy
  // Half 0 picks from banks 0 to 4 and half 1 from banks 4 to 8, by one-hot selects that are
  // all low when the half takes nothing.
  logic [1:0]  take_q;
  logic [58:0] word_q [2];
  logic [50:0] picked [2];
  logic [50:0] offered [2][5];

  for (genvar c = 0; c < 2; c++) begin : g_half
    for (genvar i = 0; i < 5; i++) begin : g_source
      assign offered[c][i] = {51{take_select[c][i]}} &
                             {bus[4 * c + i][70], bus[4 * c + i][55:27], bus[4 * c + i][23:3]};
    end
    assign picked[c] = offered[c][0] | offered[c][1] | offered[c][2] | offered[c][3] | offered[c][4];
  end

  always_ff @(posedge clk)
    for (int c = 0; c < 2; c++)
      if (run) begin
        take_q[c] <= picked[c][50];
        word_q[c] <= {take_index[c], bus_elem, picked[c][49:0]};
      end else begin
        take_q[c] <= 1'b0;
      end

  // Each half has its own memory, written by its own pick and read at the same place, and the
  // half wanted is taken after the output registers. The rounded word is registered before its
  // write, to keep the rounding carry off the block's data pins. The weight product never reads
  // while the last level writes the copy, so a half's read is simply disabled while it is written.
  logic [4:0]  data_place;
  logic        data_half, half_q, half_qq;
  logic [1:0]  write_q;
  logic [8:0]  place_q [2];
  logic [39:0] entry_q [2];
  logic [39:0] data_q [2];

  assign {data_half, data_place} = copy_slot(cp_rd_addr[9:4]);

  // word_q: place in the half, element, exponent, top 21 bits of im and re
  always_ff @(posedge clk)
    for (int c = 0; c < 2; c++) begin
      write_q[c] <= take_q[c];
      place_q[c] <= word_q[c][58:50];
      entry_q[c] <= {copy_round(word_q[c][41:21]), copy_round(word_q[c][20:0])};
    end

  for (genvar c = 0; c < 2; c++) begin : g_memory
    ram_sdp #(.WIDTH(40), .DEPTH(512)) u_half (
      .clk,
      .write_enable(write_q[c]), .write_address(place_q[c]), .write_data(entry_q[c]),
      .read_enable(!write_q[c]), .read_address({data_place, cp_rd_addr[3:0]}),
      .output_enable(1'b1), .read_data(data_q[c])
    );
  end

  always_ff @(posedge clk) begin
    half_q <= data_half;
    half_qq <= half_q;
  end

  assign cp_rd_data = half_qq ? data_q[1] : data_q[0];

  // block exponents, written with element 0 of each block
  logic [4:0] exp_place;
  logic       exp_half;
  logic [7:0] exp_read [2];
  logic [7:0] exp_q;

  assign {exp_half, exp_place} = copy_slot(cp_rd_block);

  for (genvar c = 0; c < 2; c++) begin : g_exponent
    logic [7:0] exponent [32];

    always_ff @(posedge clk)
      if (take_q[c] && word_q[c][53:50] == 4'd0) exponent[word_q[c][58:54]] <= word_q[c][49:42];

    assign exp_read[c] = exponent[exp_place];
  end

  always_ff @(posedge clk) begin
    exp_q <= exp_read[exp_half];
    cp_rd_exp <= exp_q;
  end

endmodule
