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

  // bus capture, then rounding into the copy a cycle later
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

  // Both halves share one memory of two ports, half 1 in the upper 512 words, and every word
  // carries its block exponent as well. The weight product never reads while the last level
  // writes the copy, so it reads through the same ports, data on the first and the exponent of
  // element 0 on the second.
  (* no_rw_check *) logic [47:0] copy [1024];
  logic [5:0]  data_slot, exp_slot;
  logic [9:0]  address [2];
  logic [47:0] entry [2];
  logic [39:0] data_q;
  logic [7:0]  exp_q;

  assign data_slot = copy_slot(cp_rd_addr[9:4]);
  assign exp_slot = copy_slot(cp_rd_block);
  assign address[0] = take_q[0] ? {1'b0, word_q[0][58:50]} : {data_slot, cp_rd_addr[3:0]};
  assign address[1] = take_q[1] ? {1'b1, word_q[1][58:50]} : {exp_slot, 4'd0};

  // word_q: place in the half, element, exponent, top 21 bits of im and re
  for (genvar c = 0; c < 2; c++) begin : g_entry
    assign entry[c] = {word_q[c][49:42], copy_round(word_q[c][41:21]), copy_round(word_q[c][20:0])};
  end

  always_ff @(posedge clk) begin
    if (take_q[0]) copy[address[0]] <= entry[0];
    if (take_q[1]) copy[address[1]] <= entry[1];
    data_q <= copy[address[0]][39:0];
    exp_q <= copy[address[1]][47:40];
  end

  // read port, two cycles
  always_ff @(posedge clk) begin
    cp_rd_data <= data_q;
    cp_rd_exp <= exp_q;
  end

endmodule
