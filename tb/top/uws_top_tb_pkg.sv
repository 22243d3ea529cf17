`timescale 1ps/1ps
package uws_top_tb_pkg;

  // int indices into small arrays use only their low bits
  /* verilator lint_off UNUSEDSIGNAL */

  localparam logic [31:0] IDLE  = 32'hB4C7_1E3A;
  localparam logic [31:0] START = 32'hD5E6_1A2B;

  localparam int TX_FRAME_WORDS = 263;
  localparam int MAX_GROUPS     = 4096;

  localparam real LATENCY_LIMIT_PS = 300.0e6;

  localparam int KIND_GOOD  = 0;
  localparam int KIND_CRC   = 1;
  localparam int KIND_SHORT = 2;

  typedef struct packed {
    int          group;
    logic [31:0] seq;
    logic [31:0] reg_value;
    int          gap;
    int          kind;
    int          rx_offset;
    int          rx_words;
    int          tx_offset;
    int          cap_offset;
    logic [31:0] flags;
  } entry_t;

  // shared between the front ends and the weight receivers, indexed by carrier
  // and group: the start of the frame's start word and the end of its crc word
  real first_input_ps [2][MAX_GROUPS];
  real last_input_ps [2][MAX_GROUPS];

  // the weight frame of each group as the receivers saw it: the arrival of its CRC word,
  // whether every word matched, and its regularization word H4
  real         frame_arrival_ps [2][MAX_GROUPS];
  bit          frame_matched [2][MAX_GROUPS];
  logic [31:0] frame_reg [2][MAX_GROUPS];

  // one group period on the line, 2,500 words at 30 million words a second
  localparam real GROUP_PS = 2500.0 / 30.0 * 1.0e6;

  // domain resets and clock losses that may cost a carrier its groups in
  // flight. a clock loss stays open until the first group that started after
  // the clock's return has been received
  localparam int  MAX_DISTURBANCES = 16;
  localparam int  CLOCK_LOSS       = 7;
  localparam real OPEN_PS          = 1.0e30;

  real disturbance_start_ps [2][MAX_DISTURBANCES];
  real disturbance_end_ps [2][MAX_DISTURBANCES];
  real disturbance_return_ps [2][MAX_DISTURBANCES];
  int  disturbance_domain [2][MAX_DISTURBANCES];
  int  disturbances [2];

  function automatic int disturbance_open(input int carrier, input int domain);
    int slot;
    slot = disturbances[carrier];
    if (slot == MAX_DISTURBANCES)
      $fatal(1, "more than %0d disturbances on one carrier", MAX_DISTURBANCES);
    disturbance_start_ps[carrier][slot]  = $realtime;
    disturbance_end_ps[carrier][slot]    = OPEN_PS;
    disturbance_return_ps[carrier][slot] = 0.0;
    disturbance_domain[carrier][slot]    = domain;
    disturbances[carrier]++;
    return slot;
  endfunction

  // the RESET bits of the domains reset between the two times
  function automatic logic [31:0] disturbed(input int carrier, input real from_ps, input real to_ps);
    logic [31:0] domains;
    domains = '0;
    for (int i = 0; i < disturbances[carrier]; i++)
      if (disturbance_start_ps[carrier][i] <= to_ps && disturbance_end_ps[carrier][i] >= from_ps)
        domains[disturbance_domain[carrier][i]] = 1'b1;
    return domains;
  endfunction

  // the latest stretch of at least 100 ns in which a transmit link held both
  // pairs at logic 0, as it must in a transmit reset
  localparam real QUIET_PS = 100.0e3;

  real quiet_from_ps [2];
  real quiet_to_ps [2];

  // check tally
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  function automatic string carrier_name(input int carrier);
    return carrier == 0 ? "A" : "B";
  endfunction

  // vector files
  function automatic string vector_file(input string suffix);
    string directory;
    string set;
    if (!$value$plusargs("set=%s", set))
      set = $test$plusargs("long") ? "long" : "smoke";
    if (!$value$plusargs("vectors=%s", directory))
      directory = $test$plusargs("long") ? "build/vectors" : "tests/cases";
    return {directory, "/", set, "_", suffix};
  endfunction

  function automatic bit comment_or_blank(input string line);
    if (line.len() < 2)
      return 1'b1;
    return line.substr(0, 1) == "//";
  endfunction

  function automatic void read_words(input string path, output logic [31:0] words [$]);
    int          fd;
    string       line;
    string       fields [$];
    logic [31:0] word;
    words = {};
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    while ($fgets(line, fd) != 0) begin
      if (comment_or_blank(line))
        continue;
      split_words(line, fields);
      if (fields.size() != 1 || fields[0].len() != 8 || !parse_hex(fields[0], word))
        $fatal(1, "%s: cannot parse '%s'", path, line);
      words.push_back(word);
    end
    $fclose(fd);
    if (words.size() == 0)
      $fatal(1, "%s holds no words", path);
  endfunction

  // strict field parsers, so that a malformed vector line stops the run
  function automatic bit parse_decimal(input string text, output int value);
    value = 0;
    if (text.len() == 0 || text.len() > 9)
      return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (!(text[i] inside {["0":"9"]}) && !(i == 0 && text[i] == "-" && text.len() > 1))
        return 1'b0;
    value = text.atoi();
    return 1'b1;
  endfunction

  function automatic bit parse_hex(input string text, output logic [31:0] value);
    value = '0;
    if (text.len() == 0 || text.len() > 8)
      return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (!(text[i] inside {["0":"9"], ["a":"f"], ["A":"F"]}))
        return 1'b0;
    value = text.atohex();
    return 1'b1;
  endfunction

  function automatic void split_words(input string line, output string words [$]);
    string word;
    words = {};
    word  = "";
    for (int i = 0; i < line.len(); i++)
      if (line[i] inside {" ", "\t", "\n", "\r"}) begin
        if (word.len() != 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, line.substr(i, i)};
      end
    if (word.len() != 0)
      words.push_back(word);
  endfunction

  function automatic void read_index(input string path, input int carrier, output entry_t entries [$]);
    int     fd;
    bit     ok;
    string  line;
    string  words [$];
    entry_t entry;
    entries = {};
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    while ($fgets(line, fd) != 0) begin
      if (comment_or_blank(line))
        continue;
      split_words(line, words);
      if (words.size() != 12)
        $fatal(1, "%s: %0d columns in '%s'", path, words.size(), line);
      if (words[0] != "A" && words[0] != "B")
        $fatal(1, "%s: unknown carrier in '%s'", path, line);
      if (words[0] != carrier_name(carrier))
        continue;
      entry = '0;
      ok = parse_decimal(words[1], entry.group) && parse_hex(words[2], entry.seq) &&
           parse_hex(words[3], entry.reg_value) && parse_decimal(words[4], entry.gap) &&
           parse_decimal(words[7], entry.rx_offset) && parse_decimal(words[8], entry.rx_words) &&
           parse_decimal(words[9], entry.tx_offset) && parse_decimal(words[10], entry.cap_offset);
      if (words[5] == "good")
        entry.kind = KIND_GOOD;
      else if (words[5] == "crc")
        entry.kind = KIND_CRC;
      else if (words[5] == "short")
        entry.kind = KIND_SHORT;
      else
        ok = 1'b0;
      if (words[11] == "-")
        ok = ok && entry.tx_offset < 0;
      else
        ok = ok && parse_hex(words[11], entry.flags) && entry.tx_offset >= 0;
      if (!ok)
        $fatal(1, "%s: cannot parse '%s'", path, line);
      if (entry.group != entries.size() || entry.group >= MAX_GROUPS)
        $fatal(1, "%s: group %0d out of order", path, entry.group);
      entries.push_back(entry);
    end
    $fclose(fd);
    if (entries.size() == 0)
      $fatal(1, "%s holds no frame of carrier %s", path, carrier_name(carrier));
  endfunction

  // crc-32 of ieee 802.3 over the words as little-endian bytes, the same as zlib's
  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] value;
    value = crc ^ word;
    for (int i = 0; i < 32; i++)
      value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    return value;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
