module ctrl_regs #(
  parameter int LAST_RECORD = 10630
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [14:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic [31:0]  rsp_data,
  output logic         rsp_load,

  output logic [32:0]  chain_a_copy,
  output logic         chain_a_send,
  input  logic [32:0]  chain_a_used,
  input  logic         chain_a_fresh,
  output logic [32:0]  chain_b_copy,
  output logic         chain_b_send,
  input  logic [32:0]  chain_b_used,
  input  logic         chain_b_fresh,
  output logic [71:0]  sdram_copy,
  output logic         sdram_send,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]  sdram_used,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         sdram_fresh,

  input  logic [6:0]   in_reset,
  input  logic [1:0]   clock_present,
  input  logic [2:0]   lock,
  input  logic [2:0]   delivered,

  input  logic [415:0] counters_a,
  input  logic [12:0]  stale_a,
  input  logic [12:0]  stable_a,
  input  logic [415:0] counters_b,
  input  logic [12:0]  stale_b,
  input  logic [12:0]  stable_b,
  input  logic [31:0]  capture_status,

  input  logic         rb_valid,
  input  logic [31:0]  rb_word,
  output logic         rb_pop,
  output logic         rb_restart,

  output logic [6:0]   reset_pulse,
  output logic         irq
);

  localparam logic [14:0] A_ID             = 15'h0000;
  localparam logic [14:0] A_CONTROL        = 15'h0001;
  localparam logic [14:0] A_RESET          = 15'h0002;
  localparam logic [14:0] A_STATUS         = 15'h0003;
  localparam logic [14:0] A_ERROR          = 15'h0004;
  localparam logic [14:0] A_REG_A          = 15'h0010;
  localparam logic [14:0] A_REG_B          = 15'h0011;
  localparam logic [14:0] A_CAPTURE_CTRL   = 15'h0200;
  localparam logic [14:0] A_CAPTURE_STATUS = 15'h0201;
  localparam logic [14:0] A_READ_INDEX     = 15'h0202;
  localparam logic [14:0] A_READ_DATA      = 15'h0203;

  localparam logic [31:0] ID_VALUE     = 32'h5557_0100;
  localparam logic [31:0] REG_RESET    = 32'h0001_0000;
  localparam logic [31:0] CAPTURE_BITS = 32'hFFFF_0007;

  logic [1:0]  control;
  logic [31:0] reg_a, reg_b, capture_ctrl;
  logic [13:0] read_index;
  logic [7:0]  read_generation;
  logic [2:0]  error;
  logic        reloaded_a, reloaded_b, reloaded_sdram;

  logic        write, read;
  logic        dead_a, dead_b, dead_sdram, index_bad;

  assign write      = req_valid && req_write;
  assign read       = req_valid && !req_write;
  assign dead_a     = in_reset[2];
  assign dead_b     = in_reset[3];
  assign dead_sdram = in_reset[6];
  assign index_bad  = req_wdata > 32'(LAST_RECORD);

  assign chain_a_copy = {control[0], reg_a};
  assign chain_b_copy = {control[1], reg_b};
  assign sdram_copy   = {read_generation, 18'd0, read_index, capture_ctrl};

  // the selects of the wide settings are kept as nets, which saves a LUT per
  // bit over letting the mapper fold the decode into every data input
  (* keep *) logic take_reg_a, take_reg_b, take_capture, take_index;
  (* keep *) logic reload_a, reload_b, reload_sdram;

  assign take_reg_a   = write && req_addr == A_REG_A && !dead_a;
  assign take_reg_b   = write && req_addr == A_REG_B && !dead_b;
  assign take_capture = write && req_addr == A_CAPTURE_CTRL && !dead_sdram;
  assign take_index   = write && req_addr == A_READ_INDEX && !dead_sdram && !index_bad;
  assign reload_a     = !reloaded_a && chain_a_fresh;
  assign reload_b     = !reloaded_b && chain_b_fresh;
  assign reload_sdram = !reloaded_sdram && sdram_fresh;

  // writes to a domain in reset are refused at once, so a dead carrier never
  // holds the bus
  logic refuse;

  always_comb
    case (req_addr)
      A_CONTROL:                    refuse = dead_a || dead_b;
      A_REG_A:                      refuse = dead_a;
      A_REG_B:                      refuse = dead_b;
      A_CAPTURE_CTRL:               refuse = dead_sdram;
      A_READ_INDEX:                 refuse = dead_sdram || index_bad;
      default:                      refuse = 1'b0;
    endcase

  // read decode. a 32-bit register reaches rsp_data one cycle after the
  // narrow ones, through a copy of the word that is zero unless it is being
  // read, so the words are ORed instead of multiplexed
  logic        counter_hit, carrier;
  logic [3:0]  counter_index;
  logic [31:0] read_value, picked;
  logic        stale, readback_refused, readback_pop, armed;

  assign armed = capture_ctrl[0];

  assign counter_hit   = req_addr[14:7] == 8'h02 && req_addr[5:4] == 2'b00 && req_addr[3:0] <= 4'd12;
  assign carrier       = req_addr[6];
  assign counter_index = req_addr[3:0];

  // a counter is taken from its snapshot in the source domain once that
  // snapshot holds still, or after a time-out when the source clock has
  // stopped before its reset, which leaves the snapshot still as well. the
  // time-out keeps the word ahead of the first data bit on the host port
  localparam int WAIT_CYCLES = 20;

  logic       count_wait, count_take, count_done, count_stable;
  logic       read_last, counter_last;
  logic [4:0] count_timer;

  assign count_stable = carrier ? stable_b[counter_index] : stable_a[counter_index];
  assign count_take   = count_wait && (count_stable || count_timer == 5'd0);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count_wait  <= 1'b0;
      count_done  <= 1'b0;
      count_timer <= '0;
      rsp_load    <= 1'b0;
    end else begin
      count_done <= count_take;
      rsp_load   <= (read_last && !counter_last) || count_done;
      if (read && counter_hit) begin
        count_wait  <= 1'b1;
        count_timer <= 5'(WAIT_CYCLES);
      end else if (count_take) begin
        count_wait  <= 1'b0;
      end else if (count_wait) begin
        count_timer <= count_timer - 5'd1;
      end
    end

  always_ff @(posedge clk) begin
    read_last    <= read;
    counter_last <= counter_hit;
  end

  // most counters are multiplexed straight into rsp_data. the rest go
  // through copies that are zero unless taken, which costs flip-flops
  // instead of logic, and are cleared again in the cycle after
  localparam logic [12:0] COPIED = 13'b0_1111_0000_0000;

  logic [12:0][31:0] picked_a, picked_b;
  logic [5:0][31:0]  picked_word;
  logic [31:0]       counter_word;

  initial begin
    picked_a = '0;
    picked_b = '0;
  end

  always_ff @(posedge clk)
    if (count_take || count_done)
      for (int i = 0; i < 13; i++)
        if (COPIED[i]) begin
          picked_a[i] <= count_take && !carrier && counter_index == 4'(i) ? counters_a[32*i+:32] : '0;
          picked_b[i] <= count_take && carrier && counter_index == 4'(i) ? counters_b[32*i+:32] : '0;
        end

  always_comb begin
    counter_word = '0;
    for (int i = 0; i < 13; i++)
      if (!COPIED[i] && counter_index == 4'(i))
        counter_word = counter_word | (carrier ? counters_b[32*i+:32] : counters_a[32*i+:32]);
  end

  always_ff @(posedge clk) begin
    picked_word[0] <= read && req_addr == A_REG_A ? reg_a : '0;
    picked_word[1] <= read && req_addr == A_REG_B ? reg_b : '0;
    picked_word[2] <= read && req_addr == A_CAPTURE_CTRL ? capture_ctrl : '0;
    picked_word[3] <= read && req_addr == A_READ_INDEX ? 32'(read_index) : '0;
    picked_word[4] <= read && req_addr == A_CAPTURE_STATUS ? capture_status : '0;
    picked_word[5] <= read && readback_pop ? rb_word : '0;
  end

  always_comb begin
    picked = '0;
    for (int i = 0; i < 6; i++)
      picked = picked | picked_word[i];
    for (int i = 0; i < 13; i++)
      if (COPIED[i])
        picked = picked | picked_a[i] | picked_b[i];
  end

  always_comb begin
    read_value       = '0;
    stale            = 1'b0;
    readback_refused = 1'b0;
    readback_pop     = 1'b0;
    if (counter_hit) begin
      stale = carrier ? stale_b[counter_index] : stale_a[counter_index];
    end else begin
      case (req_addr)
        A_ID:             read_value = ID_VALUE;
        A_CONTROL:        read_value = {30'd0, control};
        A_RESET:          read_value = {25'd0, in_reset};
        A_STATUS:         read_value = {13'd0, delivered, 3'd0, lock, clock_present, 1'b0, in_reset};
        A_ERROR:          read_value = {29'd0, error};
        A_CAPTURE_STATUS: stale      = dead_sdram;
        A_READ_DATA:
          if (armed)
            readback_refused = 1'b1;
          else if (dead_sdram || !rb_valid)
            stale = 1'b1;
          else
            readback_pop = 1'b1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rsp_data        <= '0;
      control         <= 2'b11;
      read_generation <= '0;
      error           <= '0;
      reloaded_a      <= 1'b0;
      reloaded_b      <= 1'b0;
      reloaded_sdram  <= 1'b0;
      chain_a_send    <= 1'b0;
      chain_b_send    <= 1'b0;
      sdram_send      <= 1'b0;
      rb_pop          <= 1'b0;
      rb_restart      <= 1'b0;
      reset_pulse     <= '0;
    end else begin
      chain_a_send <= 1'b0;
      chain_b_send <= 1'b0;
      sdram_send   <= 1'b0;
      rb_pop       <= 1'b0;
      rb_restart   <= 1'b0;
      reset_pulse  <= '0;

      // copies reloaded from what each running destination uses, once after
      // a control reset and never over a newer host write
      if (reload_a) begin
        control[0] <= chain_a_used[32];
        reloaded_a <= 1'b1;
      end
      if (reload_b) begin
        control[1] <= chain_b_used[32];
        reloaded_b <= 1'b1;
      end
      if (reload_sdram) begin
        read_generation <= sdram_used[71:64];
        reloaded_sdram  <= 1'b1;
      end

      if (read) begin
        rsp_data <= read_value;
        rb_pop   <= readback_pop;
      end else if (count_take) begin
        rsp_data <= counter_word;
      end else if (read_last || count_done) begin
        rsp_data <= rsp_data | picked;
      end

      if (write && req_addr == A_ERROR)
        error <= error & ~req_wdata[2:0];
      if (write && refuse)
        error[0] <= 1'b1;
      if (read && stale)
        error[1] <= 1'b1;
      if (read && readback_refused)
        error[2] <= 1'b1;

      if (write)
        case (req_addr)
          A_CONTROL: begin
            if (!dead_a) begin
              control[0]   <= req_wdata[0];
              reloaded_a   <= 1'b1;
              chain_a_send <= 1'b1;
            end
            if (!dead_b) begin
              control[1]   <= req_wdata[1];
              reloaded_b   <= 1'b1;
              chain_b_send <= 1'b1;
            end
          end
          A_RESET:
            reset_pulse <= req_wdata[6:0];
          A_REG_A:
            if (!dead_a) begin
              reloaded_a   <= 1'b1;
              chain_a_send <= 1'b1;
            end
          A_REG_B:
            if (!dead_b) begin
              reloaded_b   <= 1'b1;
              chain_b_send <= 1'b1;
            end
          A_CAPTURE_CTRL:
            if (!dead_sdram) begin
              reloaded_sdram <= 1'b1;
              sdram_send     <= 1'b1;
            end
          A_READ_INDEX:
            if (!dead_sdram && !index_bad) begin
              read_generation <= read_generation + 8'd1;
              reloaded_sdram  <= 1'b1;
              sdram_send      <= 1'b1;
              rb_restart      <= 1'b1;
            end
          default: ;
        endcase
    end

  // wide settings, a host write winning over the reload
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_a        <= REG_RESET;
      reg_b        <= REG_RESET;
      capture_ctrl <= '0;
      read_index   <= '0;
    end else begin
      if (take_reg_a)      reg_a <= req_wdata;
      else if (reload_a)   reg_a <= chain_a_used[31:0];
      if (take_reg_b)      reg_b <= req_wdata;
      else if (reload_b)   reg_b <= chain_b_used[31:0];
      if (take_capture)      capture_ctrl <= req_wdata & CAPTURE_BITS;
      else if (reload_sdram) capture_ctrl <= sdram_used[31:0] & CAPTURE_BITS;
      if (take_index)        read_index <= req_wdata[13:0];
      else if (reload_sdram) read_index <= sdram_used[45:32];
    end

  assign irq = |error;

endmodule
