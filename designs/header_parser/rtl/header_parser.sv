module header_parser
  import hp_pkg::*;
#(
  parameter  int DATA_BYTES = 64,
  parameter  int NUM_RULES  = 4,
  localparam int COUNT_BITS = $clog2(DATA_BYTES),
  localparam int INDEX_BITS = NUM_RULES > 1 ? $clog2(NUM_RULES) : 1
) (
  input  logic                    parser_clk,
  input  logic                    bypass_clk,
  input  logic                    clk_sel,
  input  logic                    rst_n,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [DATA_BYTES*8-1:0] in_data,
  input  logic                    in_eof,
  input  logic [COUNT_BITS-1:0]   in_bytes,

  input  logic                    tbl_valid,
  output logic                    tbl_ready,
  input  logic [INDEX_BITS-1:0]   tbl_index,
  input  logic [RULE_BITS-1:0]    tbl_rule,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [VECTOR_BITS-1:0]  out_header
);

  localparam int HEADER_BYTES = 128;
  localparam int HEADER_WORDS = HEADER_BYTES / DATA_BYTES;
  localparam int WORD_BITS    = $clog2(HEADER_WORDS + 1);
  localparam int WINDOW_BYTES = HEADER_BYTES - 14;
  localparam int CHECK_WORDS  = 30;
  localparam int CHECK_LEVELS = 3;
  localparam int CHECK_TERMS  = carry_save_count(CHECK_WORDS, CHECK_LEVELS);
  localparam int HASH_CHUNKS  = 8;
  localparam int CHUNK_BITS   = HASH_INPUT_BITS / HASH_CHUNKS;

  // clock and reset
  logic clock, reset_n;

  hp_clock_mux clock_mux (
    .parser_clk(parser_clk),
    .bypass_clk(bypass_clk),
    .clk_sel   (clk_sel),
    .clk_out   (clock)
  );

  hp_reset_sync reset_sync (
    .clk   (clock),
    .arst_n(rst_n),
    .rst_n (reset_n)
  );

  // pipeline control
  logic pending, s1_valid, s2_valid, s3_valid, skid_valid;
  logic advance, accept, table_write;

  // the stages move whenever the skid register is empty, so out_ready reaches only the output registers
  assign advance     = !skid_valid;
  assign in_ready    = reset_n && !pending;
  assign accept      = in_valid && in_ready;
  // rules change only while no captured frame waits for its class, so a frame sees every write accepted up to
  // the cycle of its last word and none after it
  assign tbl_ready   = reset_n && !(pending || s1_valid || s2_valid || s3_valid);
  assign table_write = tbl_valid && tbl_ready;

  // frame capture
  logic [WORD_BITS-1:0]           word_count;
  logic [15:0]                    frame_length;
  logic [HEADER_BYTES-1:0][7:0]   header;
  logic [DATA_BYTES-1:0][7:0]     in_word;
  logic [COUNT_BITS:0]            last_bytes;
  logic [16:0]                    length_sum;

  assign last_bytes = in_bytes == '0 ? (COUNT_BITS + 1)'(DATA_BYTES) : {1'b0, in_bytes};

  for (genvar k = 0; k < DATA_BYTES; k++) begin : lane
    assign in_word[k] = (!in_eof || k < 32'(last_bytes)) ? in_data[8*k +: 8] : 8'h00;
  end

  assign length_sum = (word_count == '0 ? 17'd0 : {1'b0, frame_length})
                    + (in_eof ? 17'(last_bytes) : 17'(DATA_BYTES));

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      word_count <= '0;
      pending    <= 1'b0;
    end else begin
      if (accept)
        if (in_eof)
          word_count <= '0;
        else if (32'(word_count) < HEADER_WORDS)
          word_count <= word_count + 1'b1;
      if (accept && in_eof)
        pending <= 1'b1;
      else if (advance)
        pending <= 1'b0;
    end

  always_ff @(posedge clock)
    if (accept) begin
      frame_length <= length_sum[16] ? 16'hffff : length_sum[15:0];
      for (int w = 0; w < HEADER_WORDS; w++)
        if (32'(word_count) == w)
          header[w*DATA_BYTES +: DATA_BYTES] <= in_word;
        else if (word_count == '0)
          header[w*DATA_BYTES +: DATA_BYTES] <= '0;
    end

  // stage 1: ethernet and vlan tags
  function automatic logic is_tpid(logic [15:0] value);
    return value == 16'h8100 || value == 16'h88a8;
  endfunction

  logic [15:0] type0, type1, type2;
  logic        tagged0, tagged1, tagged2;
  logic [WINDOW_BYTES-1:0][7:0] window;

  assign type0   = {header[12], header[13]};
  assign type1   = {header[16], header[17]};
  assign type2   = {header[20], header[21]};
  assign tagged0 = is_tpid(type0);
  assign tagged1 = tagged0 && is_tpid(type1);
  assign tagged2 = tagged1 && is_tpid(type2);

  for (genvar j = 0; j < WINDOW_BYTES; j++) begin : shift_l3
    logic [7:0] at14, at18, at22;
    assign at14      = header[14 + j];
    assign at18      = j + 18 < HEADER_BYTES ? header[(j + 18) % HEADER_BYTES] : 8'h00;
    assign at22      = j + 22 < HEADER_BYTES ? header[(j + 22) % HEADER_BYTES] : 8'h00;
    assign window[j] = tagged1 ? at22 : tagged0 ? at18 : at14;
  end

  logic [WINDOW_BYTES-1:0][7:0] s1_window;
  logic [47:0] s1_dst_mac, s1_src_mac;
  logic [15:0] s1_outer_tag, s1_inner_tag, s1_ethertype, s1_length;
  logic [1:0]  s1_vlan_count;
  logic        s1_excess, s1_ipv4, s1_ipv6;
  logic [15:0] ethertype;

  assign ethertype = tagged1 ? type2 : tagged0 ? type1 : type0;

  always_ff @(posedge clock)
    if (advance) begin
      s1_window     <= window;
      s1_dst_mac    <= {header[0], header[1], header[2], header[3], header[4], header[5]};
      s1_src_mac    <= {header[6], header[7], header[8], header[9], header[10], header[11]};
      s1_outer_tag  <= tagged0 ? {header[14], header[15]} : 16'h0000;
      s1_inner_tag  <= tagged1 ? {header[18], header[19]} : 16'h0000;
      s1_ethertype  <= ethertype;
      s1_ipv4       <= !tagged2 && ethertype == 16'h0800;
      s1_ipv6       <= !tagged2 && ethertype == 16'h86dd;
      s1_vlan_count <= tagged1 ? 2'd2 : tagged0 ? 2'd1 : 2'd0;
      s1_excess     <= tagged2;
      s1_length     <= frame_length;
    end

  // stage 2: ip header, l4 ports and checksum partial sums
  function automatic logic is_extension(logic [7:0] value);
    return value == 8'd0 || value == 8'd43 || value == 8'd44 || value == 8'd60;
  endfunction

  logic [7:0] l3_offset;
  logic       is_ipv4, is_ipv6, is_ip, v4_bad, v6_bad, extension, ext_long, ext_chain;
  logic       l3_ok, tcp, udp, icmp;
  logic [4:0] header_units;
  logic [7:0] protocol, l4_length;
  logic [3:0] ihl;

  assign l3_offset = 8'd14 + {4'd0, s1_vlan_count, 2'b00};
  assign is_ipv4   = s1_ipv4;
  assign is_ipv6   = s1_ipv6;
  assign is_ip     = is_ipv4 || is_ipv6;
  assign ihl       = s1_window[0][3:0];
  assign v4_bad    = s1_window[0][7:4] != 4'd4 || ihl < 4'd5;
  assign v6_bad    = s1_window[0][7:4] != 4'd6;
  assign extension = is_extension(s1_window[6]);
  assign ext_long  = extension && s1_window[41] > 8'd4;
  assign ext_chain = extension && !ext_long && is_extension(s1_window[40]);
  assign protocol  = is_ipv4 ? s1_window[9] : is_ipv6 ? (extension ? s1_window[40] : s1_window[6]) : 8'h00;

  // ip header length in 4-byte units, 5 to 20
  always_comb
    if (is_ipv4)
      header_units = v4_bad ? 5'd5 : {1'b0, ihl};
    else if (extension)
      header_units = ext_long ? 5'd12 : 5'd12 + {1'b0, s1_window[41][2:0], 1'b0};
    else
      header_units = 5'd10;

  assign l3_ok     = (is_ipv4 && !v4_bad) || (is_ipv6 && !v6_bad && !ext_long && !ext_chain);
  assign tcp       = l3_ok && protocol == 8'd6;
  assign udp       = l3_ok && protocol == 8'd17;
  assign icmp      = l3_ok && protocol == (is_ipv4 ? 8'd1 : 8'd58);
  assign l4_length = tcp ? 8'd20 : (udp || icmp) ? 8'd8 : 8'd0;

  // l4 header bytes 0 to 3 and 13, at 20 to 80 bytes into the window
  logic [3:0]      l4_select;
  logic [4:0][7:0] l4_bytes;

  assign l4_select = 4'(header_units - 5'd5);

  always_comb begin
    l4_bytes = '0;
    for (int p = 0; p < 16; p++)
      if (l4_select == 4'(p))
        l4_bytes = {s1_window[4*p + 33], s1_window[4*p + 23], s1_window[4*p + 22],
                    s1_window[4*p + 21], s1_window[4*p + 20]};
  end

  logic [CHECK_WORDS-1:0][15:0] check_words;
  logic [CHECK_TERMS-1:0][15:0] check_terms;

  for (genvar k = 0; k < CHECK_WORDS; k++) begin : check_word
    assign check_words[k] = is_ipv4 && k < 2 * ihl ? {s1_window[2*k], s1_window[2*k + 1]} : 16'h0000;
  end

  hp_carry_save #(.INPUTS(CHECK_WORDS), .LEVELS(CHECK_LEVELS)) check_front (
    .words(check_words),
    .sums (check_terms)
  );

  header_vector_t                s2_vector;
  logic [CHECK_TERMS-1:0][15:0]  s2_check_terms;
  logic                          s2_check;
  logic [7:0]                    s2_required;

  always_ff @(posedge clock)
    if (advance) begin
      s2_vector <= '0;
      s2_vector.frame_length             <= s1_length;
      s2_vector.errors.unknown_ethertype <= !s1_excess && !is_ip;
      s2_vector.errors.vlan_excess       <= s1_excess;
      s2_vector.errors.bad_l3            <= (is_ipv4 && v4_bad) || (is_ipv6 && v6_bad);
      s2_vector.errors.ext_unsupported   <= is_ipv6 && (ext_long || ext_chain);
      s2_vector.errors.l4_unknown        <= l3_ok && !(tcp || udp || icmp);
      s2_vector.l4_kind   <= tcp ? L4_TCP : udp ? L4_UDP : icmp ? L4_ICMP : L4_NONE;
      s2_vector.l4_offset <= is_ip ? l3_offset + {1'b0, header_units, 2'b00} : 8'h00;
      s2_vector.tcp_flags <= tcp ? l4_bytes[4] : 8'h00;
      s2_vector.src_port  <= (tcp || udp || icmp) ? {l4_bytes[0], l4_bytes[1]} : 16'h0000;
      s2_vector.dst_port  <= (tcp || udp) ? {l4_bytes[2], l4_bytes[3]} : 16'h0000;
      s2_vector.l3_kind   <= is_ipv4 ? L3_IPV4 : is_ipv6 ? L3_IPV6 : L3_NONE;
      s2_vector.l3_offset <= l3_offset;
      s2_vector.protocol  <= protocol;
      s2_vector.ethertype <= s1_ethertype;
      s2_vector.vlan_count <= s1_vlan_count;
      s2_vector.outer_tag <= s1_outer_tag;
      s2_vector.inner_tag <= s1_inner_tag;
      s2_vector.src_mac   <= s1_src_mac;
      s2_vector.dst_mac   <= s1_dst_mac;
      if (is_ipv4) begin
        s2_vector.l3_next       <= s1_window[9];
        s2_vector.hop_limit     <= s1_window[8];
        s2_vector.traffic_class <= s1_window[1];
        s2_vector.l3_length     <= {s1_window[2], s1_window[3]};
        for (int i = 0; i < 4; i++) begin
          s2_vector.src_addr[8*(3 - i) +: 8] <= s1_window[12 + i];
          s2_vector.dst_addr[8*(3 - i) +: 8] <= s1_window[16 + i];
        end
      end else if (is_ipv6) begin
        s2_vector.l3_next       <= s1_window[6];
        s2_vector.hop_limit     <= s1_window[7];
        s2_vector.traffic_class <= {s1_window[0][3:0], s1_window[1][7:4]};
        s2_vector.flow_label    <= {s1_window[1][3:0], s1_window[2], s1_window[3]};
        s2_vector.l3_length     <= {s1_window[4], s1_window[5]};
        for (int i = 0; i < 16; i++) begin
          s2_vector.src_addr[8*(15 - i) +: 8] <= s1_window[8 + i];
          s2_vector.dst_addr[8*(15 - i) +: 8] <= s1_window[24 + i];
        end
      end
      s2_check_terms <= check_terms;
      s2_check       <= is_ipv4 && !v4_bad;
      s2_required    <= is_ip ? l3_offset + {1'b0, header_units, 2'b00} + l4_length : l3_offset;
    end

  // rule table
  logic      [NUM_RULES-1:0]                 rule_enable;
  logic      [NUM_RULES-1:0][CLASS_BITS-1:0] rule_class;
  rule_key_t [NUM_RULES-1:0]                 rule_mask, rule_value;
  rule_t                                     write_rule;

  assign write_rule = tbl_rule;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      rule_enable <= '0;
    else if (table_write)
      rule_enable[tbl_index] <= write_rule.enable;

  always_ff @(posedge clock)
    if (table_write) begin
      rule_class[tbl_index] <= write_rule.rule_class;
      rule_mask[tbl_index]  <= write_rule.mask;
      rule_value[tbl_index] <= write_rule.value;
    end

  // stage 3: rule match, flow hash partials, checksum terms, length check
  rule_key_t                  key;
  logic [NUM_RULES-1:0]       hits;
  logic [1:0][15:0]           check_pair;
  logic [HASH_INPUT_BITS-1:0] hash_input;
  logic [31:0][HASH_CHUNKS-1:0] hash_parts;

  localparam logic [31:0][HASH_INPUT_BITS-1:0] HASH_MASKS = hash_masks();

  assign key = '{
    l3_kind:  s2_vector.l3_kind,
    l4_kind:  s2_vector.l4_kind,
    protocol: s2_vector.protocol,
    vlan_id:  s2_vector.outer_tag[11:0],
    dst_addr: s2_vector.dst_addr[31:0],
    src_port: s2_vector.src_port,
    dst_port: s2_vector.dst_port
  };

  for (genvar r = 0; r < NUM_RULES; r++) begin : match
    assign hits[r] = rule_enable[r] && ((key ^ rule_value[r]) & rule_mask[r]) == '0;
  end

  assign hash_input = {s2_vector.src_addr, s2_vector.dst_addr, s2_vector.src_port, s2_vector.dst_port};

  for (genvar b = 0; b < 32; b++) begin : hash_bit
    for (genvar c = 0; c < HASH_CHUNKS; c++) begin : chunk
      assign hash_parts[b][c] = ^(hash_input[c*CHUNK_BITS +: CHUNK_BITS] & HASH_MASKS[b][c*CHUNK_BITS +: CHUNK_BITS]);
    end
  end

  hp_carry_save #(.INPUTS(CHECK_TERMS), .LEVELS(5)) check_back (
    .words(s2_check_terms),
    .sums (check_pair)
  );

  header_vector_t               s3_vector;
  logic [NUM_RULES-1:0]         s3_hits;
  logic [1:0][15:0]             s3_check_pair;
  logic [31:0][HASH_CHUNKS-1:0] s3_hash_parts;
  logic                         s3_check;

  always_ff @(posedge clock)
    if (advance) begin
      s3_vector                  <= s2_vector;
      s3_vector.errors.truncated <= s2_vector.frame_length < {8'd0, s2_required};
      s3_hits       <= hits;
      s3_hash_parts <= hash_parts;
      s3_check_pair <= check_pair;
      s3_check      <= s2_check;
    end

  // output: class of the first matching rule, flow hash, checksum test
  logic [NUM_RULES-1:0]  first_hit;
  logic [CLASS_BITS-1:0] hit_class;
  logic [7:0]            hit_index;
  logic [15:0]           check_a, check_b;
  logic                  check_zero;

  always_comb begin
    hit_class = '0;
    hit_index = '0;
    for (int r = 0; r < NUM_RULES; r++) begin
      first_hit[r] = s3_hits[r] && (r == 0 || (s3_hits & ((NUM_RULES)'(1) << r) - 1'b1) == '0);
      hit_class    = hit_class | ({CLASS_BITS{first_hit[r]}} & rule_class[r]);
      hit_index    = hit_index | ({8{first_hit[r]}} & 8'(r));
    end
  end

  // the header sums to ffff in one's complement exactly when the two terms sum to 0 modulo ffff, which for
  // 16-bit terms means b is the complement of a, or both are 0000 or ffff
  assign check_a    = s3_check_pair[0];
  assign check_b    = s3_check_pair[1];
  assign check_zero = check_b == ~check_a || (check_a == 16'h0000 && check_b == 16'h0000)
                   || (check_a == 16'hffff && check_b == 16'hffff);

  header_vector_t next_vector, skid_vector, out_vector;

  always_comb begin
    next_vector                     = s3_vector;
    next_vector.errors.bad_checksum = s3_check && !check_zero;
    next_vector.rule_hit            = |s3_hits;
    next_vector.rule_class          = hit_class;
    next_vector.rule_index          = hit_index;
    for (int b = 0; b < 32; b++)
      next_vector.flow_hash[b] = ^s3_hash_parts[b];
  end

  // output and skid registers
  logic out_free;

  assign out_free = !out_valid || out_ready;

  always_ff @(posedge clock)
    if (out_free)
      out_vector <= skid_valid ? skid_vector : next_vector;

  always_ff @(posedge clock)
    if (!out_free && !skid_valid)
      skid_vector <= next_vector;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid || s3_valid;
      skid_valid <= 1'b0;
    end else if (s3_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end

  assign out_header = out_vector;

  // stage valids
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= pending;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end

endmodule
