`timescale 1ns / 1ps

module leaf_unit_tb;

  import unit_pkg::*;

  parameter int CASES = 346;
  parameter int DIRECTED = 7;
  parameter int SEED = 1;
  parameter int LATENCY_LIMIT = 379;

  localparam int IN_WORDS = 33;
  localparam int OUT_WORDS = 66;

  logic clk;
  logic rst;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic        piv_valid, piv_last;
  logic [3:0]  piv_index;
  logic [17:0] piv_re, piv_im;
  logic [9:0]  piv_exp;
  logic        inv_valid, inv_flag, inv_last;
  logic [3:0]  inv_index;
  logic [34:0] inv_re, inv_im;
  logic [9:0]  inv_exp;

  // the seed table is read from its default path, so the bench runs from the repository root
  leaf dut (.*);

  // vectors: the unit set, then the directed cases at the ends of the port exponent

  logic [31:0] inputs  [(CASES + DIRECTED) * IN_WORDS];
  logic [31:0] outputs [(CASES + DIRECTED) * OUT_WORDS];
  logic [31:0] directed_in  [DIRECTED * IN_WORDS];
  logic [31:0] directed_out [DIRECTED * OUT_WORDS];
  logic [31:0] unit_in  [CASES * IN_WORDS];
  logic [31:0] unit_out [CASES * OUT_WORDS];

  initial begin
    $readmemh(vector_file("leaf_in.hex", $size(unit_in)), unit_in);
    $readmemh(vector_file("leaf_out.hex", $size(unit_out)), unit_out);
    $readmemh(vector_file("leaf_directed_in.hex", $size(directed_in)), directed_in);
    $readmemh(vector_file("leaf_directed_out.hex", $size(directed_out)), directed_out);
    foreach (unit_in[i]) inputs[i] = unit_in[i];
    foreach (unit_out[i]) outputs[i] = unit_out[i];
    foreach (directed_in[i]) inputs[CASES * IN_WORDS + i] = directed_in[i];
    foreach (directed_out[i]) outputs[CASES * OUT_WORDS + i] = directed_out[i];
  end

  initial seed_random(SEED);

  // every beat of the output port, in order
  typedef struct packed {
    logic [3:0]  index;
    logic        last;
    logic        flag;
    logic [9:0]  exp;
    logic [34:0] re;
    logic [34:0] im;
  } beat_t;

  beat_t beats [$];
  logic  clear;

  always_ff @(posedge clk)
    if (clear)
      beats.delete();
    else if (inv_valid)
      beats.push_back({inv_index, inv_last, inv_flag, inv_exp, inv_re, inv_im});

  // a model word pair must be the sign extension of the 35 port bits
  function automatic bit same_wide(input logic [34:0] port, input logic [31:0] low, input logic [31:0] high);
    return {{29{port[34]}}, port} == {high, low};
  endfunction

  int worst_latency = 0;

  task automatic run_case(input int n);
    int in_base, out_base, latency, bad;
    bit last_seen;
    in_base = n * IN_WORDS;
    out_base = n * OUT_WORDS;

    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;

    // the engine streams a pivot block without gaps
    for (int e = 0; e < 16; e++) begin
      piv_valid = 1'b1;
      piv_index = 4'(e);
      piv_last  = e == 15;
      piv_exp   = inputs[in_base][9:0];
      piv_re    = inputs[in_base + 1 + 2 * e][17:0];
      piv_im    = inputs[in_base + 2 + 2 * e][17:0];
      @(negedge clk);
    end
    piv_valid = 1'b0;
    piv_last  = 1'b0;

    latency = 0;
    last_seen = 1'b0;
    while (!last_seen && latency < 4000) begin
      last_seen = inv_valid && inv_last;
      @(negedge clk);
      latency++;
    end
    check(last_seen, $sformatf("case %0d: no last element", n));
    if (latency > worst_latency) worst_latency = latency;
    check(latency <= LATENCY_LIMIT, $sformatf("case %0d: last element after %0d cycles", n, latency));
    check(beats.size() == 16, $sformatf("case %0d: %0d elements", n, beats.size()));

    // index order, last, flag, the exponent as a whole word and both mantissas
    bad = 0;
    foreach (beats[e]) begin
      if (beats[e].index != 4'(e) || beats[e].last != (e == 15)
          || beats[e].flag != outputs[out_base + 1][0] || outputs[out_base + 1][31:1] != '0
          || {{22{beats[e].exp[9]}}, beats[e].exp} != outputs[out_base]
          || !same_wide(beats[e].re, outputs[out_base + 2 + 4 * e], outputs[out_base + 3 + 4 * e])
          || !same_wide(beats[e].im, outputs[out_base + 4 + 4 * e], outputs[out_base + 5 + 4 * e])) begin
        if (bad == 0 && failed < 30)
          $display("  case %0d beat %0d: got index %0d last %0d flag %0d e %0d %0d %0d, expected e %0d flag %0d %0d %0d",
                   n, e, beats[e].index, beats[e].last, beats[e].flag, $signed(beats[e].exp),
                   $signed(beats[e].re), $signed(beats[e].im), $signed(outputs[out_base]),
                   outputs[out_base + 1], $signed(wide(outputs[out_base + 2 + 4 * e], outputs[out_base + 3 + 4 * e][2:0])),
                   $signed(wide(outputs[out_base + 4 + 4 * e], outputs[out_base + 5 + 4 * e][2:0])));
        bad++;
      end
    end
    check(bad == 0, $sformatf("case %0d: %0d elements differ", n, bad));
  endtask

  initial begin
    piv_valid = 1'b0;
    piv_last  = 1'b0;
    piv_index = '0;
    piv_re    = '0;
    piv_im    = '0;
    piv_exp   = '0;
    clear     = 1'b1;
    rst       = 1'b1;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    for (int n = 0; n < CASES + DIRECTED; n++) begin
      run_case(n);
      repeat ($urandom % 4) @(negedge clk);
    end

    $display("leaf: %0d unit cases and %0d directed cases, worst latency %0d cycles from the last pivot element to the last result",
             CASES, DIRECTED, worst_latency);
    verdict("leaf");
  end

endmodule
