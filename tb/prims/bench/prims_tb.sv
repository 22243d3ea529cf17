`timescale 1ns / 1ps

// one block RAM shape against a plain array with the same latency
module ram_check #(
  parameter int WIDTH  = 32,
  parameter int DEPTH  = 128,
  parameter bit OUTREG = 1,
  parameter bit FILLED = 0,
  parameter int BLOCKS = 1,
  parameter int SEED   = 1
) (
  input  logic clk,
  input  logic start,
  input  logic collide,
  output int   errors,
  output int   checks
);

  localparam int AW = $clog2(DEPTH);

  function automatic logic [WIDTH*DEPTH-1:0] pattern();
    logic [WIDTH*DEPTH-1:0] image;
    for (int i = 0; i < DEPTH; i++)
      image[i * WIDTH +: WIDTH] = WIDTH'({4{16'(i * 40503 + 1), 16'(i * 977 + 3)}});
    return image;
  endfunction

  localparam logic [WIDTH*DEPTH-1:0] INIT = FILLED ? pattern() : '0;

  logic             write_enable, read_enable, output_enable;
  logic [AW-1:0]    write_address, read_address;
  logic [WIDTH-1:0] write_data, read_data;

  ram_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH), .INIT(INIT), .OUTREG(OUTREG)) dut (.*);

  logic [WIDTH-1:0] array [DEPTH];
  logic [WIDTH-1:0] first, second;
  logic             first_known, second_known;
  logic [DEPTH-1:0] known;

  initial begin
    for (int i = 0; i < DEPTH; i++) array[i] = INIT[i * WIDTH +: WIDTH];
    known = FILLED ? '1 : '0;
    first_known = 1'b0;
    second_known = 1'b0;
    errors = 0;
    checks = 0;
  end

  int unsigned state = SEED;

  function automatic int unsigned next(input int unsigned value);
    return value * 1103515245 + 12345;
  endfunction

  // random traffic, the read kept off the written word unless a collision is wanted
  always @(negedge clk) begin
    state = next(state);
    write_enable  = start && state[16 +: 2] != 2'd0;
    write_address = AW'(state >> 3);
    state = next(state);
    read_enable   = start && state[17 +: 2] != 2'd0;
    read_address  = AW'(state >> 5);
    output_enable = start && state[20 +: 3] != 3'd0;
    state = next(state);
    write_data = {(WIDTH + 31) / 32{state}};
    if (write_enable && read_enable && read_address == write_address && !collide)
      read_address = read_address + 1'b1;
  end

  always @(posedge clk) begin
    if (read_enable) begin
      first <= array[read_address];
      first_known <= known[read_address];
    end
    if (output_enable) begin
      second <= first;
      second_known <= first_known;
    end
    if (write_enable) begin
      array[write_address] <= write_data;
      known[write_address] <= 1'b1;
    end
  end

  // the data of the latest read, one or two registers on
  always @(negedge clk)
    if (start && (OUTREG ? second_known : first_known)) begin
      checks++;
      if (read_data !== (OUTREG ? second : first)) begin
        errors++;
        if (errors <= 4)
          $display("%m: read %h, expected %h", read_data, OUTREG ? second : first);
      end
    end

  initial begin
    #1;
    if (dut.ROWS * dut.COLUMNS != BLOCKS) begin
      $display("%m: %0dx%0d takes %0d blocks, expected %0d", DEPTH, WIDTH, dut.ROWS * dut.COLUMNS, BLOCKS);
      errors++;
    end
  end

endmodule

// one multiplier setting against a behavioural pipeline
module mult_check #(
  parameter bit INPUT_REG    = 1,
  parameter bit PIPELINE_REG = 0,
  parameter bit OUTPUT_REG   = 1,
  parameter int SEED         = 1
) (
  input  logic clk,
  input  logic start,
  output int   errors,
  output int   checks
);

  localparam int LATENCY = int'(INPUT_REG) + int'(PIPELINE_REG) + int'(OUTPUT_REG);

  logic               enable;
  logic signed [17:0] a, b, a_q, b_q;
  logic signed [35:0] product, full, full_q, full_qq, expected;

  mult18 #(.INPUT_REG(INPUT_REG), .PIPELINE_REG(PIPELINE_REG), .OUTPUT_REG(OUTPUT_REG)) dut (.*);

  int unsigned state = SEED;
  int          filled = 0;

  always @(negedge clk) begin
    state = state * 1103515245 + 12345;
    a = 18'(state >> 7);
    state = state * 1103515245 + 12345;
    b = 18'(state >> 9);
    if (state[3:0] == 4'd0) a = -18'sd131072;
    if (state[7:4] == 4'd0) b = -18'sd131072;
    enable = !start || state[30:29] != 2'd0;
  end

  assign full     = (INPUT_REG ? a_q : a) * (INPUT_REG ? b_q : b);
  assign expected = OUTPUT_REG ? full_qq : PIPELINE_REG ? full_q : full;

  always @(posedge clk)
    if (enable) begin
      a_q     <= a;
      b_q     <= b;
      full_q  <= full;
      full_qq <= PIPELINE_REG ? full_q : full;
      filled  <= filled + 1;
    end

  initial begin
    errors = 0;
    checks = 0;
  end

  always @(negedge clk)
    if (start && filled > LATENCY) begin
      checks++;
      if (product !== expected) begin
        errors++;
        if (errors <= 4) $display("%m: product %h, expected %h", product, expected);
      end
    end

endmodule

module prims_tb;

  logic clk = 1'b0;
  logic start = 1'b0;
  logic collide = 1'b0;

  always #5 clk = ~clk;

  localparam int RAMS  = 9;
  localparam int MULTS = 5;

  int ram_errors [RAMS], ram_checks [RAMS];
  int mult_errors [MULTS], mult_checks [MULTS];

  // shapes of the covariance stage, the weight product and the engine lane, then the other
  // tile widths, rows and initial contents
  ram_check #(.WIDTH(32), .DEPTH(128),  .OUTREG(1), .BLOCKS(1), .SEED(3))  u_ram0 (clk, start, collide, ram_errors[0], ram_checks[0]);
  ram_check #(.WIDTH(49), .DEPTH(512),  .OUTREG(1), .BLOCKS(2), .SEED(5))  u_ram1 (clk, start, 1'b0, ram_errors[1], ram_checks[1]);
  ram_check #(.WIDTH(32), .DEPTH(1024), .OUTREG(1), .BLOCKS(2), .SEED(7))  u_ram2 (clk, start, 1'b0, ram_errors[2], ram_checks[2]);
  ram_check #(.WIDTH(48), .DEPTH(256),  .OUTREG(1), .FILLED(1), .BLOCKS(2), .SEED(9)) u_ram3 (clk, start, 1'b0, ram_errors[3], ram_checks[3]);
  ram_check #(.WIDTH(20), .DEPTH(1536), .OUTREG(0), .BLOCKS(3), .SEED(11)) u_ram4 (clk, start, 1'b0, ram_errors[4], ram_checks[4]);
  ram_check #(.WIDTH(36), .DEPTH(1536), .OUTREG(1), .FILLED(1), .BLOCKS(3), .SEED(13)) u_ram5 (clk, start, 1'b0, ram_errors[5], ram_checks[5]);
  ram_check #(.WIDTH(17), .DEPTH(512),  .OUTREG(0), .FILLED(1), .BLOCKS(1), .SEED(15)) u_ram6 (clk, start, 1'b0, ram_errors[6], ram_checks[6]);
  ram_check #(.WIDTH(9),  .DEPTH(2048), .OUTREG(1), .FILLED(1), .BLOCKS(1), .SEED(17)) u_ram7 (clk, start, 1'b0, ram_errors[7], ram_checks[7]);
  ram_check #(.WIDTH(18), .DEPTH(1024), .OUTREG(1), .FILLED(1), .BLOCKS(1), .SEED(19)) u_ram8 (clk, start, 1'b0, ram_errors[8], ram_checks[8]);

  mult_check #(.INPUT_REG(1), .PIPELINE_REG(0), .OUTPUT_REG(1), .SEED(21)) u_mult0 (clk, start, mult_errors[0], mult_checks[0]);
  mult_check #(.INPUT_REG(1), .PIPELINE_REG(1), .OUTPUT_REG(1), .SEED(23)) u_mult1 (clk, start, mult_errors[1], mult_checks[1]);
  mult_check #(.INPUT_REG(0), .PIPELINE_REG(0), .OUTPUT_REG(0), .SEED(25)) u_mult2 (clk, start, mult_errors[2], mult_checks[2]);
  mult_check #(.INPUT_REG(0), .PIPELINE_REG(0), .OUTPUT_REG(1), .SEED(27)) u_mult3 (clk, start, mult_errors[3], mult_checks[3]);
  mult_check #(.INPUT_REG(1), .PIPELINE_REG(0), .OUTPUT_REG(0), .SEED(29)) u_mult4 (clk, start, mult_errors[4], mult_checks[4]);

  initial begin
    int errors, checks;
    collide = $test$plusargs("collide");
    repeat (4) @(posedge clk);
    start = 1'b1;
    repeat (40000) @(posedge clk);
    errors = 0;
    checks = 0;
    for (int i = 0; i < RAMS; i++) begin
      errors += ram_errors[i];
      checks += ram_checks[i];
      if (ram_checks[i] < 1000) begin
        $display("ram shape %0d: only %0d reads checked", i, ram_checks[i]);
        errors++;
      end
    end
    for (int i = 0; i < MULTS; i++) begin
      errors += mult_errors[i];
      checks += mult_checks[i];
      if (mult_checks[i] < 1000) begin
        $display("multiplier setting %0d: only %0d products checked", i, mult_checks[i]);
        errors++;
      end
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS");
    $finish;
  end

endmodule
