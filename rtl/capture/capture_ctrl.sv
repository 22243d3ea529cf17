module capture_ctrl #(
  parameter int RING_RECORDS   = 10631,
  parameter int FIRST_WORD     = 0,
  parameter int INIT_CYCLES    = 10240,
  parameter int REFRESH_CYCLES = 750,
  parameter int DISARM_CYCLES  = 30000
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             cfg_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      capture_ctrl,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]      read_index,
  input  logic [7:0]       read_generation,
  output logic [31:0]      capture_status,

  input  logic [1:0]       released,
  output logic [1:0]       enable,

  input  logic [1:0]       cov_ready,
  input  logic [1:0][2:0]  cov_tag,
  input  logic [1:0][31:0] cov_number,
  input  logic [1:0][7:0]  cov_exponent,
  output logic [1:0]       cov_read,
  output logic [8:0]       cov_address,
  input  logic [1:0][35:0] cov_data,
  output logic [5:0]       shift_block,
  input  logic [1:0][4:0]  shift_value,
  output logic [1:0]       cov_free,

  input  logic [1:0]       weight_ready,
  input  logic [1:0][2:0]  weight_tag,
  input  logic [1:0]       weight_lost,
  input  logic [1:0][14:0] weight_flags,
  input  logic [1:0][31:0] weight_low,
  input  logic [1:0][31:0] weight_high,
  output logic [1:0]       weight_read,
  output logic [7:0]       weight_address,
  input  logic [1:0][31:0] weight_data,
  output logic [1:0]       weight_free,

  output logic [1:0]       closed,
  input  logic [1:0][3:0]  dropped,

  output logic             rb_write,
  output logic [39:0]      rb_data,
  input  logic [4:0]       rb_level,

  output logic             cmd_cke,
  output logic [3:0]       cmd_code,
  output logic [1:0]       cmd_bank,
  output logic [12:0]      cmd_address,
  output logic [3:0]       cmd_mask,
  output logic [31:0]      cmd_data,
  output logic             cmd_drive,
  input  logic [31:0]      read_data
);

  // the release of each chain's crossing, registered once, because it fans
  // out to most of the controller. a part cut by a crossing reset may then
  // write one more word into its record, which stays incomplete anyway
  logic [1:0] live;

  always_ff @(posedge clk or posedge rst)
    if (rst) live <= '0;
    else     live <= released;

  localparam int RECORD_WORDS = 789;
  localparam int LAST_RECORD  = RING_RECORDS - 1;

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] C_NOP     = 4'b0111;
  localparam logic [3:0] C_ACTIVE  = 4'b0011;
  localparam logic [3:0] C_READ    = 4'b0101;
  localparam logic [3:0] C_WRITE   = 4'b0100;
  localparam logic [3:0] C_PRE     = 4'b0010;
  localparam logic [3:0] C_REFRESH = 4'b0001;
  localparam logic [3:0] C_MODE    = 4'b0000;

  localparam logic [1:0] E_WAITING = 2'd0;
  localparam logic [1:0] E_WRITING = 2'd1;
  localparam logic [1:0] E_DISCARD = 2'd2;
  localparam logic [1:0] E_EMPTY   = 2'd3;

  typedef enum logic [2:0] {S_IDLE, S_START, S_COV, S_CLOSE, S_WEIGHT} service_t;

  // settings, applied between parts
  logic        armed, first_setting, applying, arming, seen_armed, arm_pending;
  logic [1:0]  rb_wanted;
  logic [1:0]  carriers;
  logic [15:0] count_limit, started;
  logic [7:0]  rb_generation;
  logic [13:0] rb_index;
  logic        rb_index_ok;
  service_t    service;

  // a delivery is taken between parts, once for each change. a rise of the
  // armed bit is kept until then, so that a disarm and an arm delivered
  // during one part still start a new capture
  assign applying = cfg_valid && service == S_IDLE
                 && (first_setting || arm_pending || capture_ctrl[0] != armed
                     || capture_ctrl[2:1] != carriers || capture_ctrl[31:16] != count_limit
                     || read_generation != rb_generation);
  assign arming   = applying && (arm_pending || (capture_ctrl[0] && !seen_armed));

  // open-record lists, one per carrier. a place outside the list holds
  // E_EMPTY, so the counts below need neither head nor length
  logic [1:0]  list_state [2][8];
  logic [2:0]  list_tag   [2][8];
  logic [22:0] list_base  [2][8];
  logic [2:0]  list_head  [2];
  logic [3:0]  list_count [2];

  logic [1:0] open_records, waiting_records;
  logic [1:0] weight_can;
  logic [1:0][3:0] lost_on_reset;
  logic [4:0] waiting_count;
  logic [7:0] open_entry [2];
  logic [7:0] waiting_entry [2];

  function automatic logic [3:0] count8(input logic [7:0] bits);
    logic [1:0] pair [4];
    for (int k = 0; k < 4; k++)
      pair[k] = 2'(bits[2*k]) + 2'(bits[2*k+1]);
    return (4'(pair[0]) + 4'(pair[1])) + (4'(pair[2]) + 4'(pair[3]));
  endfunction

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 8; k++) begin
        open_entry[c][k]    = list_state[c][k] == E_WAITING || list_state[c][k] == E_WRITING;
        waiting_entry[c][k] = list_state[c][k] == E_WAITING;
      end
      lost_on_reset[c]   = count8(open_entry[c]);
      open_records[c]    = open_entry[c] != '0;
      waiting_records[c] = waiting_entry[c] != '0;
      weight_can[c] = list_count[c] != 4'd0
                   && {1'b0, 3'(weight_tag[c] - list_tag[c][list_head[c]])} < list_count[c];
    end
    waiting_count = 5'(count8(waiting_entry[0])) + 5'(count8(waiting_entry[1]));
  end

  logic count_reached;
  logic inited;

  assign count_reached = count_limit != 16'd0 && started >= count_limit;
  assign enable[0]     = inited && armed && carriers[0] && !count_reached;
  assign enable[1]     = inited && armed && carriers[1] && !count_reached;

  // service choice, in turn over the four requests
  logic [1:0] turn, pick;
  logic [3:0] wants;
  logic       picked;
  logic       svc_car, svc_weight;

  assign wants = {weight_ready[1] && weight_can[1], weight_ready[0] && weight_can[0], cov_ready};

  always_comb begin
    pick   = turn;
    picked = 1'b0;
    for (int k = 3; k >= 0; k--)
      if (wants[2'(turn + 2'(k))]) begin
        pick   = 2'(turn + 2'(k));
        picked = 1'b1;
      end
  end

  // word generator and its pipeline
  logic        gen_active, gen_weight, gen_done_issue;
  logic [9:0]  gen_step, gen_last;
  logic [4:0]  gen_i, gen_j;
  logic [22:0] gen_base;
  logic [31:0] head_0, head_1, head_2, head_tail;
  logic [4:0]  gen_exponent;
  logic        gen_issue;
  logic [9:0]  gen_offset;
  logic [1:0]  gen_kind;
  logic [31:0] gen_header;

  localparam logic [1:0] K_HEADER = 2'd0;
  localparam logic [1:0] K_COV    = 2'd1;
  localparam logic [1:0] K_WEIGHT = 2'd2;

  // word of entry (i, j) of the upper triangle in the slot. the row bases are
  // a table of constants, because the product would take multipliers
  function automatic logic [8:0] slot_word(input logic [4:0] i, input logic [4:0] j);
    logic [8:0] base;
    base = '0;
    for (int k = 0; k < 32; k++)
      if (i == 5'(k))
        base = 9'(30 * k - k * (k - 1) / 2 - 1);
    return i == j ? 9'd496 + 9'(i[4:1]) : base + 9'(j);
  endfunction

  always_comb begin
    gen_kind   = K_HEADER;
    gen_offset = gen_step;
    gen_header = head_0;
    if (!gen_weight) begin
      if (gen_step >= 10'd3) begin
        gen_kind   = K_COV;
        gen_offset = gen_step + 10'd2;
      end
      gen_header = gen_step == 10'd0 ? head_0 : gen_step == 10'd1 ? head_1 : head_2;
    end else begin
      if (gen_step < 10'd2) begin
        gen_offset = gen_step + 10'd3;
        gen_header = gen_step == 10'd0 ? head_1 : head_2;
      end else if (gen_step < 10'd258) begin
        gen_kind   = K_WEIGHT;
        gen_offset = gen_step + 10'd531;
      end else begin
        gen_offset = '0;
        gen_header = head_tail;
      end
    end
  end

  assign cov_address    = slot_word(gen_i, gen_j);
  assign weight_address = 8'(gen_step - 10'd2);
  assign shift_block    = {gen_i[4:2], gen_j[4:2]};
  assign cov_read       = {2{gen_issue && gen_kind == K_COV}} & {svc_car, !svc_car};
  assign weight_read    = {2{gen_issue && gen_kind == K_WEIGHT}} & {svc_car, !svc_car};

  // stages: 1 and 2 wait for the block RAM and its output register, 3 holds
  // the raw word, and the queue takes it converted
  logic [3:1]  st_valid;
  logic [1:0]  st_kind  [1:3];
  logic [22:0] st_addr  [1:3];
  logic [31:0] st_head  [1:3];
  logic        st_diag  [1:3];
  logic        st_high  [1:3];
  logic [4:0]  st_shift [1:3];
  logic [35:0] st_data;

  // queue of five words ahead of the WRITE: the head register, which the
  // scheduler reads without a multiplexer, and four places behind it. A word
  // holds its credit for five cycles, from its issue through the block RAM,
  // its output register and stage 3 into the queue, and from the WRITE that
  // takes it back to queue_count, so five credits keep one WRITE a cycle
  localparam int QUEUE_PLACES = 5;

  logic [22:0] head_addr;
  logic [31:0] head_data;
  logic        head_valid;
  logic [22:0] store_addr [4];
  logic [31:0] store_data [4];
  logic [1:0]  store_head;
  logic [2:0]  store_count;
  logic [2:0]  queue_count;
  logic        queue_push, queue_pop, head_load, push_to_head;
  logic [2:0]  in_flight;

  assign queue_count = 3'(head_valid) + store_count;
  assign in_flight   = 3'(st_valid[1]) + 3'(st_valid[2]) + 3'(st_valid[3]);
  assign gen_issue   = gen_active && !gen_done_issue && queue_count + in_flight < 3'(QUEUE_PLACES)
                    && live[svc_car];

  // covariance rounding: round half up at the exponent of the whole matrix,
  // from the value truncated against the running block maximum
  // The distance is the exponent less the block shift less one, taken a stage ahead, and the
  // left shift is the negated exponent of a part with n <= 0. The shift is made as the word enters
  // stage 3 and the rounding in stage 3, which keeps the shifter and the adder on two paths.
  function automatic logic [17:0] align_entry(input logic [17:0] stored, input logic shift_left,
                                               input logic [3:0] left, input logic [4:0] distance);
    logic signed [17:0] value;
    value = $signed(stored);
    return shift_left ? 18'(value <<< left) : 18'(value >>> distance);
  endfunction

  function automatic logic [15:0] round_entry(input logic [17:0] aligned, input logic shift_left);
    logic signed [17:0] result;
    if (shift_left)
      return aligned[15:0];
    result = ($signed(aligned) + 18'sd1) >>> 1;
    return result > 18'sd32767 ? 16'h7FFF : 16'(result);
  endfunction

  logic       gen_left_mode;
  logic [3:0] gen_left;

  logic [15:0] round_re, round_im;
  logic [17:0] aligned_re, aligned_im;
  logic [31:0] converted;
  logic [31:0] raw_word;

  assign st_data  = svc_car ? cov_data[1] : cov_data[0];
  assign round_re = round_entry(aligned_re, gen_left_mode);
  assign round_im = st_diag[3] ? 16'd0 : round_entry(aligned_im, gen_left_mode);
  assign converted = st_kind[3] == K_COV ? {round_im, round_re}
                   : st_kind[3] == K_WEIGHT ? raw_word : st_head[3];
  assign queue_push = st_valid[3];

  always_ff @(posedge clk) begin
    raw_word   <= svc_car ? weight_data[1] : weight_data[0];
    aligned_re <= align_entry(st_diag[2] && st_high[2] ? st_data[35:18] : st_data[17:0], gen_left_mode,
                              gen_left, st_shift[2]);
    aligned_im <= align_entry(st_data[35:18], gen_left_mode, gen_left, st_shift[2]);
  end

  always_ff @(posedge clk) begin
    st_kind[1]  <= gen_kind;
    st_addr[1]  <= gen_base + 23'(gen_offset);
    st_head[1]  <= gen_header;
    st_diag[1]  <= gen_i == gen_j;
    st_high[1]  <= gen_i[0];
    st_shift[1] <= gen_exponent - (svc_car ? shift_value[1] : shift_value[0]) - 5'd1;
    for (int k = 2; k <= 3; k++) begin
      st_kind[k]  <= st_kind[k-1];
      st_addr[k]  <= st_addr[k-1];
      st_head[k]  <= st_head[k-1];
      st_diag[k]  <= st_diag[k-1];
      st_high[k]  <= st_high[k-1];
      st_shift[k] <= st_shift[k-1];
    end
    // a pushed word goes to the head only when the head is free and nothing
    // waits behind it; otherwise behind the words already stored
    if (queue_push && !push_to_head) begin
      store_addr[2'(store_head + 2'(store_count))] <= st_addr[3];
      store_data[2'(store_head + 2'(store_count))] <= converted;
    end
    if (head_load) begin
      head_addr <= store_count != '0 ? store_addr[store_head] : st_addr[3];
      head_data <= store_count != '0 ? store_data[store_head] : converted;
    end
  end

  assign head_load    = !head_valid || queue_pop;
  assign push_to_head = head_load && store_count == '0;

  logic part_done, part_abort;

  assign part_done  = gen_active && gen_done_issue && st_valid == '0 && !head_valid && store_count == '0;
  assign part_abort = gen_active && !live[svc_car];

  // SDRAM command scheduler
  logic        bank_open [4];
  logic [11:0] bank_row  [4];
  logic [2:0]  wait_rcd  [4];
  logic [2:0]  wait_pre  [4];
  logic [2:0]  wait_act  [4];
  logic [2:0]  wait_rrd, wait_all, wait_turn;
  logic [13:0] init_count;
  logic [2:0]  init_step;
  logic [9:0]  refresh_count;
  logic        refresh_due, alive;
  logic        any_open, all_pre_ready, all_act_ready;

  always_comb begin
    any_open      = 1'b0;
    all_pre_ready = 1'b1;
    all_act_ready = 1'b1;
    for (int b = 0; b < 4; b++) begin
      any_open      = any_open || bank_open[b];
      all_pre_ready = all_pre_ready && wait_pre[b] == '0;
      all_act_ready = all_act_ready && wait_act[b] == '0;
    end
  end

  // read-back fetch
  logic        rb_active, rb_run, rb_issue;
  logic [22:0] rb_addr, rb_start_high, rb_start_low;
  logic [9:0]  rb_word;
  logic [13:0] rb_record;
  logic [2:0]  rb_in_flight;
  logic [5:0]  read_pipe;
  logic [7:0]  read_tag [6];

  assign rb_run = rb_active && rb_wanted == '0 && inited && !armed && service == S_IDLE && open_records == '0
               && 5'(rb_level) + 5'(rb_in_flight) < 5'd10;

  logic        want_write, want_read, want;
  logic [22:0] target;
  logic [1:0]  target_bank;
  logic [11:0] target_row;

  assign want_write  = head_valid;
  assign want_read   = !want_write && rb_run;
  assign want        = want_write || want_read;
  assign target      = want_write ? head_addr : rb_addr;
  assign target_bank = target[10:9];
  assign target_row  = target[22:11];

  logic [3:0]  next_code;
  logic [1:0]  next_bank;
  logic [12:0] next_address;
  logic [31:0] next_data;
  logic        next_drive;

  always_comb begin
    next_code    = C_NOP;
    next_bank    = '0;
    next_address = '0;
    next_data    = head_data;
    next_drive   = 1'b0;
    queue_pop   = 1'b0;
    rb_issue    = 1'b0;
    if (!alive) begin
      next_code = 4'b1111;
    end else if (!inited) begin
      if (init_count == '0 && wait_all == '0)
        case (init_step)
          3'd0: begin next_code = C_PRE; next_address[10] = 1'b1; end
          3'd1, 3'd2: next_code = C_REFRESH;
          3'd3: begin next_code = C_MODE; next_address = 13'h020; end
          default: ;
        endcase
    end else if (refresh_due) begin
      if (any_open) begin
        if (all_pre_ready && wait_all == '0) begin
          next_code = C_PRE;
          next_address[10] = 1'b1;
        end
      end else if (all_act_ready && wait_all == '0) begin
        next_code = C_REFRESH;
      end
    end else if (want) begin
      next_bank = target_bank;
      if (bank_open[target_bank] && bank_row[target_bank] == target_row) begin
        if (wait_rcd[target_bank] == '0 && (want_read || wait_turn == '0)) begin
          next_code    = want_write ? C_WRITE : C_READ;
          next_address = {4'd0, target[8:0]};
          next_drive   = want_write;
          queue_pop   = want_write;
          rb_issue    = want_read;
        end
      end else if (bank_open[target_bank]) begin
        if (wait_pre[target_bank] == '0)
          next_code = C_PRE;
      end else if (wait_act[target_bank] == '0 && wait_rrd == '0 && wait_all == '0) begin
        next_code    = C_ACTIVE;
        next_address = {1'b0, target_row};
      end
    end
  end

  // Commands leave through a register in the fabric and then the one in the I/O cell, so the
  // route to the pins is not on the scheduler's path. CKE is low and CS# high from the reset.

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cmd_cke   <= 1'b0;
      cmd_code  <= 4'b1111;
      cmd_mask  <= 4'hF;
      cmd_drive <= 1'b0;
    end else begin
      cmd_cke   <= alive;
      cmd_code  <= next_code;
      cmd_mask  <= {4{!inited}};
      cmd_drive <= next_drive;
    end

  always_ff @(posedge clk) begin
    cmd_bank    <= next_bank;
    cmd_address <= next_address;
    cmd_data    <= next_data;
  end

  function automatic logic [2:0] count_down(input logic [2:0] value);
    return value == '0 ? '0 : value - 3'd1;
  endfunction

  function automatic logic [2:0] at_least(input logic [2:0] value, input logic [2:0] floor);
    return value > floor ? value : floor;
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      alive         <= 1'b0;
      inited        <= 1'b0;
      init_count    <= 14'(INIT_CYCLES);
      init_step     <= '0;
      refresh_count <= '0;
      refresh_due   <= 1'b0;
      wait_rrd      <= '0;
      wait_all      <= '0;
      wait_turn     <= '0;
      for (int b = 0; b < 4; b++) begin
        bank_open[b] <= 1'b0;
        wait_rcd[b]  <= '0;
        wait_pre[b]  <= '0;
        wait_act[b]  <= '0;
      end
    end else begin
      alive <= 1'b1;
      if (init_count != '0)
        init_count <= init_count - 14'd1;
      wait_rrd  <= count_down(wait_rrd);
      wait_all  <= count_down(wait_all);
      wait_turn <= count_down(wait_turn);
      for (int b = 0; b < 4; b++) begin
        wait_rcd[b] <= count_down(wait_rcd[b]);
        wait_pre[b] <= count_down(wait_pre[b]);
        wait_act[b] <= count_down(wait_act[b]);
      end

      if (inited) begin
        if (refresh_count == '0) begin
          refresh_due   <= 1'b1;
          refresh_count <= 10'(REFRESH_CYCLES - 1);
        end else begin
          refresh_count <= refresh_count - 10'd1;
        end
      end

      case (next_code)
        C_PRE:
          if (next_address[10]) begin
            for (int b = 0; b < 4; b++) begin
              bank_open[b] <= 1'b0;
              wait_act[b]  <= at_least(count_down(wait_act[b]), 3'd1);
            end
            wait_all <= 3'd1;
            if (!inited) init_step <= init_step + 3'd1;
          end else begin
            bank_open[next_bank] <= 1'b0;
            wait_act[next_bank]  <= at_least(count_down(wait_act[next_bank]), 3'd1);
          end
        C_REFRESH: begin
          wait_all <= 3'd6;
          if (!inited) init_step <= init_step + 3'd1;
          else refresh_due <= 1'b0;
        end
        C_MODE: begin
          wait_all      <= 3'd1;
          inited        <= 1'b1;
          refresh_count <= 10'(REFRESH_CYCLES - 1);
        end
        C_ACTIVE: begin
          bank_open[next_bank] <= 1'b1;
          bank_row[next_bank]  <= next_address[11:0];
          wait_rcd[next_bank]  <= 3'd1;
          wait_pre[next_bank]  <= 3'd4;
          wait_act[next_bank]  <= 3'd5;
          wait_rrd            <= 3'd1;
        end
        C_WRITE:
          wait_pre[next_bank] <= at_least(count_down(wait_pre[next_bank]), 3'd1);
        C_READ:
          wait_turn <= 3'd3;
        default: ;
      endcase
    end

  // read-back start address 789 x index, from the index taken at the last
  // setting, in two stages
  always_ff @(posedge clk) begin
    rb_start_high <= 23'(FIRST_WORD) + {rb_index, 9'd0} + {1'b0, rb_index, 8'd0};
    rb_start_low  <= {5'd0, rb_index, 4'd0} + {7'd0, rb_index, 2'd0} + {9'd0, rb_index};
  end

  // a READ decided in one cycle leaves the I/O cell two edges later, its data
  // enters the input flip-flop three edges after that and the fabric register
  // behind it one edge later
  always_ff @(posedge clk or posedge rst)
    if (rst) read_pipe <= '0;
    else     read_pipe <= {read_pipe[4:0], rb_issue};

  always_ff @(posedge clk) begin
    read_tag[0] <= rb_generation;
    for (int k = 1; k < 6; k++)
      read_tag[k] <= read_tag[k-1];
  end

  assign rb_write = read_pipe[5];
  assign rb_data  = {read_tag[5], read_data};

  // parts, lists, settings and status
  logic [13:0] next_index;
  logic [22:0] next_base;
  logic [15:0] completed, incomplete;
  logic [4:0]  step_drop, step_lost, step_wait;
  logic        step_close, close_short;
  logic [5:0]  incomplete_step;
  logic [14:0] disarm_count;
  logic        timeout;

  assign timeout = service == S_IDLE && !armed && disarm_count == 15'(DISARM_CYCLES) && waiting_records != '0
                && !applying;

  // a record closed without its weights: an earlier tag than the part's, or
  // the part's own tag with the weights lost
  assign close_short = service == S_CLOSE && live[svc_car]
                    && list_state[svc_car][list_head[svc_car]] != E_DISCARD
                    && (list_tag[svc_car][list_head[svc_car]] != weight_tag[svc_car] || weight_lost[svc_car]);

  assign capture_status = {incomplete, completed};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      armed          <= 1'b0;
      seen_armed     <= 1'b0;
      arm_pending    <= 1'b0;
      first_setting  <= 1'b1;
      carriers       <= '0;
      count_limit    <= '0;
      started        <= '0;
      rb_generation  <= '0;
      rb_index       <= '0;
      rb_index_ok    <= 1'b0;
      rb_wanted      <= '0;
      rb_active      <= 1'b0;
      rb_in_flight   <= '0;
      service        <= S_IDLE;
      svc_car        <= 1'b0;
      turn           <= '0;
      gen_active     <= 1'b0;
      gen_done_issue <= 1'b0;
      st_valid       <= '0;
      head_valid     <= 1'b0;
      store_head     <= '0;
      store_count    <= '0;
      next_index     <= '0;
      next_base      <= 23'(FIRST_WORD);
      completed      <= '0;
      incomplete     <= '0;
      incomplete_step <= '0;
      step_drop       <= '0;
      step_lost       <= '0;
      step_wait       <= '0;
      step_close      <= 1'b0;
      disarm_count   <= '0;
      cov_free       <= '0;
      weight_free    <= '0;
      closed         <= '0;
      for (int c = 0; c < 2; c++) begin
        list_head[c]  <= '0;
        list_count[c] <= '0;
        for (int k = 0; k < 8; k++)
          list_state[c][k] <= E_EMPTY;
      end
    end else begin
      cov_free    <= '0;
      weight_free <= '0;
      closed      <= '0;

      // a new generation delivered while a restart waits starts it again
      if (rb_wanted != '0)
        rb_wanted <= {rb_wanted[0], 1'b0};

      // settings
      if (cfg_valid) begin
        seen_armed <= capture_ctrl[0];
        if (capture_ctrl[0] && !seen_armed)
          arm_pending <= 1'b1;
      end
      if (applying)
        arm_pending <= 1'b0;
      if (applying) begin
        armed       <= capture_ctrl[0];
        carriers    <= capture_ctrl[2:1];
        count_limit <= capture_ctrl[31:16];
        first_setting <= 1'b0;
        if (read_generation != rb_generation || first_setting) begin
          rb_generation <= read_generation;
          rb_index      <= 14'(read_index);
          rb_index_ok   <= read_index < 32'(RING_RECORDS);
          rb_wanted     <= {1'b0, !first_setting};
        end
      end

      if (arming) begin
        next_index <= '0;
        next_base  <= 23'(FIRST_WORD);
        started    <= '0;
        completed  <= '0;
        for (int c = 0; c < 2; c++)
          for (int k = 0; k < 8; k++)
            if (list_state[c][k] != E_EMPTY)
              list_state[c][k] <= E_DISCARD;
      end

      // read-back restarts at word 0 of the index on every new generation.
      // the start address is summed in two stages, so the restart waits a
      // cycle for it. records follow each other, so the address counts on
      // across a record and goes back to the first word only at the ring's end
      if (rb_wanted[1]) begin
        rb_active <= rb_index_ok;
        rb_addr   <= rb_start_high + rb_start_low;
        rb_record <= rb_index;
        rb_word   <= '0;
      end else if (rb_issue) begin
        rb_addr <= rb_addr + 23'd1;
        rb_word <= rb_word + 10'd1;
        if (rb_word == 10'(RECORD_WORDS - 1)) begin
          rb_word <= '0;
          if (rb_record == 14'(LAST_RECORD)) begin
            rb_record <= '0;
            rb_addr   <= 23'(FIRST_WORD);
          end else begin
            rb_record <= rb_record + 14'd1;
          end
        end
      end
      rb_in_flight <= rb_in_flight + 3'(rb_issue) - 3'(read_pipe[5]);

      // status, each field held at its top. the incomplete records of a cycle
      // are summed in two stages, and an arming drops what is in them
      step_drop       <= 5'(dropped[0]) + 5'(dropped[1]);
      step_lost       <= (live[0] ? 5'd0 : 5'(lost_on_reset[0])) + (live[1] ? 5'd0 : 5'(lost_on_reset[1]));
      step_wait       <= timeout ? waiting_count : 5'd0;
      step_close      <= close_short;
      incomplete_step <= (6'(step_drop) + 6'(step_lost)) + (6'(step_wait) + 6'(step_close));
      if (arming) begin
        step_drop       <= '0;
        step_lost       <= '0;
        step_wait       <= '0;
        step_close      <= 1'b0;
        incomplete_step <= '0;
      end
      if (arming)
        incomplete <= '0;
      else if (17'(incomplete) + 17'(incomplete_step) > 17'hFFFF)
        incomplete <= 16'hFFFF;
      else
        incomplete <= incomplete + 16'(incomplete_step);

      if (armed || applying)
        disarm_count <= '0;
      else if (disarm_count != 15'(DISARM_CYCLES))
        disarm_count <= disarm_count + 15'd1;

      if (timeout)
        for (int c = 0; c < 2; c++)
          for (int k = 0; k < 8; k++)
            if (list_state[c][k] == E_WAITING)
              list_state[c][k] <= E_DISCARD;

      // generator
      if (gen_issue) begin
        if (gen_step == gen_last)
          gen_done_issue <= 1'b1;
        gen_step <= gen_step + 10'd1;
        if (!gen_weight && gen_step >= 10'd3) begin
          if (gen_j == 5'd31) begin
            gen_i <= gen_i + 5'd1;
            gen_j <= gen_i + 5'd1;
          end else begin
            gen_j <= gen_j + 5'd1;
          end
        end
      end
      st_valid <= {st_valid[2:1], gen_issue};

      if (head_load) begin
        head_valid <= store_count != '0 || queue_push;
        if (store_count != '0)
          store_head <= store_head + 2'd1;
      end
      store_count <= store_count + 3'(queue_push && !push_to_head) - 3'(head_load && store_count != '0);

      // services
      case (service)
        // the choice is registered and served in the next cycle, since the
        // requests come from the crossings through the list's state
        S_IDLE:
          // a slot freed in the last cycle still shows ready in this one
          if (!applying && !timeout && inited && picked && cov_free == '0 && weight_free == '0) begin
            turn        <= pick + 2'd1;
            svc_car     <= pick[0];
            svc_weight  <= pick[1];
            service     <= S_START;
          end

        S_START: begin
          service <= S_IDLE;
          if (live[svc_car]) begin
            if (!svc_weight) begin
              if (enable[svc_car]) begin
                list_state[svc_car][3'(list_head[svc_car] + 3'(list_count[svc_car]))] <= E_WRITING;
                list_tag  [svc_car][3'(list_head[svc_car] + 3'(list_count[svc_car]))] <= cov_tag[svc_car];
                list_base [svc_car][3'(list_head[svc_car] + 3'(list_count[svc_car]))] <= next_base;
                list_count[svc_car] <= list_count[svc_car] + 4'd1;
                gen_active     <= 1'b1;
                gen_weight     <= 1'b0;
                gen_done_issue <= 1'b0;
                gen_step       <= '0;
                gen_last       <= 10'd530;
                gen_i          <= '0;
                gen_j          <= '0;
                gen_base       <= next_base;
                gen_exponent   <= 5'(cov_exponent[svc_car]);
                gen_left_mode  <= $signed(cov_exponent[svc_car]) <= 0;
                gen_left       <= $signed(cov_exponent[svc_car]) < -8'sd15 ? 4'd15 : 4'(-cov_exponent[svc_car]);
                head_0         <= {8'hCA, svc_car ? 8'h0B : 8'h0A, 1'b1, 15'd0};
                head_1         <= cov_number[svc_car];
                head_2         <= {24'd0, cov_exponent[svc_car]};
                started        <= started + 16'd1;
                if (next_index == 14'(LAST_RECORD)) begin
                  next_index <= '0;
                  next_base  <= 23'(FIRST_WORD);
                end else begin
                  next_index <= next_index + 14'd1;
                  next_base  <= next_base + 23'(RECORD_WORDS);
                end
                service <= S_COV;
              end else begin
                // refused: the entry still takes the weight part
                list_state[svc_car][3'(list_head[svc_car] + 3'(list_count[svc_car]))] <= E_DISCARD;
                list_tag  [svc_car][3'(list_head[svc_car] + 3'(list_count[svc_car]))] <= cov_tag[svc_car];
                list_count[svc_car] <= list_count[svc_car] + 4'd1;
                cov_free[svc_car]   <= 1'b1;
              end
            end else begin
              service <= S_CLOSE;
            end
          end
        end

        S_COV:
          if (part_done) begin
            list_state[svc_car][3'(list_head[svc_car] + 3'(list_count[svc_car] - 4'd1))] <= E_WAITING;
            cov_free[svc_car] <= 1'b1;
            gen_active        <= 1'b0;
            service           <= S_IDLE;
          end

        S_CLOSE: begin
          list_state[svc_car][list_head[svc_car]] <= E_EMPTY;
          list_head[svc_car]  <= list_head[svc_car] + 3'd1;
          list_count[svc_car] <= list_count[svc_car] - 4'd1;
          closed[svc_car]     <= 1'b1;
          if (list_tag[svc_car][list_head[svc_car]] == weight_tag[svc_car]) begin
            if (list_state[svc_car][list_head[svc_car]] == E_DISCARD || weight_lost[svc_car]) begin
              weight_free[svc_car] <= 1'b1;
              service              <= S_IDLE;
            end else begin
              // the entry stays at the head until its final C0 is written
              list_head[svc_car]  <= list_head[svc_car];
              list_count[svc_car] <= list_count[svc_car];
              closed[svc_car]     <= 1'b0;
              list_state[svc_car][list_head[svc_car]] <= E_WRITING;
              gen_active     <= 1'b1;
              gen_weight     <= 1'b1;
              gen_done_issue <= 1'b0;
              gen_step       <= '0;
              gen_last       <= 10'd258;
              gen_base       <= list_base[svc_car][list_head[svc_car]];
              head_1         <= weight_low[svc_car];
              head_2         <= weight_high[svc_car];
              head_tail      <= {8'hCA, svc_car ? 8'h0B : 8'h0A, 1'b0, weight_flags[svc_car]};
              service        <= S_WEIGHT;
            end
          end
        end

        S_WEIGHT:
          if (part_done) begin
            list_state[svc_car][list_head[svc_car]] <= E_EMPTY;
            list_head[svc_car]   <= list_head[svc_car] + 3'd1;
            list_count[svc_car]  <= list_count[svc_car] - 4'd1;
            closed[svc_car]      <= 1'b1;
            weight_free[svc_car] <= 1'b1;
            gen_active           <= 1'b0;
            if (completed != 16'hFFFF)
              completed <= completed + 16'd1;
            service <= S_IDLE;
          end

        default: service <= S_IDLE;
      endcase

      // a carrier's crossing reset stops its part at the next word and
      // closes its list, whose open records stay incomplete
      if (part_abort || (service == S_CLOSE && !live[svc_car])) begin
        gen_active  <= 1'b0;
        st_valid    <= '0;
        head_valid  <= 1'b0;
        store_count <= '0;
        service     <= S_IDLE;
        cov_free    <= '0;
        weight_free <= '0;
      end
      for (int c = 0; c < 2; c++)
        if (!live[c]) begin
          list_count[c] <= '0;
          closed[c]     <= 1'b0;
          for (int k = 0; k < 8; k++)
            list_state[c][k] <= E_EMPTY;
        end
    end

endmodule
