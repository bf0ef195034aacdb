module header_parser_tb;

  localparam int DATA_BYTES   = 64;
  localparam int NUM_RULES    = 4;
  localparam int COUNT_BITS   = $clog2(DATA_BYTES);
  localparam int INDEX_BITS   = $clog2(NUM_RULES);
  localparam int KEY_BITS     = 88;
  localparam int RULE_BITS    = 1 + 4 + 2 * KEY_BITS;
  localparam int VECTOR_BITS  = 598;
  localparam int HEADER_BYTES = 128;

  localparam logic [319:0] HASH_KEY =
    320'h6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa;

  typedef byte unsigned bytes_t [$];

  class rule_t;
    bit                  enable;
    logic [3:0]          rule_class;
    logic [KEY_BITS-1:0] mask, value;

    function automatic logic [RULE_BITS-1:0] pack();
      return {enable, rule_class, mask, value};
    endfunction
  endclass

  class frame_t;
    int     id;
    bytes_t data;
    string  kind;
  endclass

  class word_t;
    logic [DATA_BYTES*8-1:0] data;
    bit                      eof;
    logic [COUNT_BITS-1:0]   count;
    frame_t                  frame;
    bit                      first;
  endclass

  class request_t;
    int    index;
    rule_t rule;
  endclass

  class expect_t;
    frame_t                   frame;
    logic [VECTOR_BITS-1:0]   vector;
  endclass

  // settings
  string  test;
  int     seed, frame_count, stall_percent, ready_percent, table_percent, error_percent, max_payload;
  int     errors, sent, received, dropped, table_writes, resets, rule_hits;
  int     flag_seen [7];
  int     kind_seen [4][4];
  real    parser_period = 0.55, bypass_period = 0.6;
  longint cycles, last_activity;

  // dut
  logic                    parser_clk = 0, bypass_clk = 0, clk_sel = 0, rst_n = 0;
  logic                    in_valid = 0, in_ready, in_eof = 0;
  logic [DATA_BYTES*8-1:0] in_data = '0;
  logic [COUNT_BITS-1:0]   in_bytes = '0;
  logic                    tbl_valid = 0, tbl_ready;
  logic [INDEX_BITS-1:0]   tbl_index = '0;
  logic [RULE_BITS-1:0]    tbl_rule = '0;
  logic                    out_valid, out_ready = 0;
  logic [VECTOR_BITS-1:0]  out_header;

  header_parser dut (.*);

  // model state
  rule_t   rules [NUM_RULES];
  word_t   stream [$];
  request_t requests [$];
  expect_t expected [$];
  int      next_id;
  logic [KEY_BITS-1:0] recent_keys [$];
  logic [VECTOR_BITS-1:0] held_header;
  bit      held;
  bit      offer_now;

  logic clock;
  assign clock = clk_sel ? bypass_clk : parser_clk;

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR at %0t: %s", $time, text);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // reference model

  function automatic logic [31:0] toeplitz(logic [287:0] data, int bits);
    logic [31:0] result = '0;
    for (int i = 0; i < bits; i++)
      if (data[bits - 1 - i])
        result ^= HASH_KEY[319 - i -: 32];
    return result;
  endfunction

  function automatic bit is_tpid(int value);
    return value == 'h8100 || value == 'h88a8;
  endfunction

  function automatic bit is_extension(int value);
    return value == 0 || value == 43 || value == 44 || value == 60;
  endfunction

  function automatic logic [KEY_BITS-1:0] rule_key(logic [1:0] l3_kind, logic [1:0] l4_kind, logic [7:0] protocol,
                                                   logic [15:0] outer_tag, logic [127:0] dst_addr,
                                                   logic [15:0] src_port, logic [15:0] dst_port);
    return {l3_kind, l4_kind, protocol, outer_tag[11:0], dst_addr[31:0], src_port, dst_port};
  endfunction

  function automatic logic [VECTOR_BITS-1:0] reference(bytes_t frame);
    byte unsigned  b [HEADER_BYTES + 100];
    int            length, vlans, l3, ethertype, header_length, l4_length, required, words, ihl;
    int            version, next_header, ext_units;
    bit            excess, ipv4, ipv6, bad_l3, ext, ext_long, ext_chain, l3_ok, tcp, udp, icmp, check;
    logic [15:0]   outer_tag, inner_tag, src_port, dst_port, l3_length;
    logic [7:0]    protocol, l3_next, hop_limit, traffic_class, tcp_flags, l4_offset;
    logic [19:0]   flow_label;
    logic [127:0]  src_addr, dst_addr;
    logic [1:0]    l3_kind, l4_kind;
    logic [6:0]    flags;
    logic [31:0]   sum, hash;
    logic [3:0]    rule_class;
    logic [7:0]    rule_index;
    bit            rule_hit;
    logic [KEY_BITS-1:0] key;

    length = frame.size() > 65535 ? 65535 : frame.size();
    foreach (b[i])
      b[i] = i < HEADER_BYTES && i < frame.size() ? frame[i] : 8'h00;

    // ethernet and tags
    vlans     = 0;
    outer_tag = 0;
    inner_tag = 0;
    ethertype = {b[12], b[13]};
    excess    = 0;
    if (is_tpid(ethertype)) begin
      vlans     = 1;
      outer_tag = {b[14], b[15]};
      ethertype = {b[16], b[17]};
      if (is_tpid(ethertype)) begin
        vlans     = 2;
        inner_tag = {b[18], b[19]};
        ethertype = {b[20], b[21]};
        excess    = is_tpid(ethertype);
      end
    end
    l3   = 14 + 4 * vlans;
    ipv4 = !excess && ethertype == 'h0800;
    ipv6 = !excess && ethertype == 'h86dd;

    // ip
    version       = b[l3] >> 4;
    ihl           = b[l3] & 15;
    protocol      = 0;
    l3_next       = 0;
    hop_limit     = 0;
    traffic_class = 0;
    flow_label    = 0;
    l3_length     = 0;
    src_addr      = 0;
    dst_addr      = 0;
    bad_l3        = 0;
    ext           = 0;
    ext_long      = 0;
    ext_chain     = 0;
    header_length = 0;
    check         = 0;
    sum           = 0;
    if (ipv4) begin
      bad_l3        = version != 4 || ihl < 5;
      header_length = bad_l3 ? 20 : 4 * ihl;
      traffic_class = b[l3 + 1];
      l3_length     = {b[l3 + 2], b[l3 + 3]};
      hop_limit     = b[l3 + 8];
      l3_next       = b[l3 + 9];
      protocol      = b[l3 + 9];
      for (int i = 0; i < 4; i++) begin
        src_addr = {src_addr[119:0], b[l3 + 12 + i]};
        dst_addr = {dst_addr[119:0], b[l3 + 16 + i]};
      end
      check = !bad_l3;
      for (int w = 0; w < 2 * ihl; w++)
        sum += {b[l3 + 2 * w], b[l3 + 2 * w + 1]};
      while (sum > 'hffff)
        sum = (sum & 'hffff) + (sum >> 16);
    end else if (ipv6) begin
      bad_l3        = version != 6;
      traffic_class = {b[l3][3:0], b[l3 + 1][7:4]};
      flow_label    = {b[l3 + 1][3:0], b[l3 + 2], b[l3 + 3]};
      l3_length     = {b[l3 + 4], b[l3 + 5]};
      l3_next       = b[l3 + 6];
      hop_limit     = b[l3 + 7];
      for (int i = 0; i < 16; i++) begin
        src_addr = {src_addr[119:0], b[l3 + 8 + i]};
        dst_addr = {dst_addr[119:0], b[l3 + 24 + i]};
      end
      header_length = 40;
      protocol      = l3_next;
      if (is_extension(l3_next)) begin
        ext       = 1;
        protocol  = b[l3 + 40];
        ext_units = b[l3 + 41];
        ext_long  = ext_units > 4;
        ext_chain = !ext_long && is_extension(protocol);
        header_length = ext_long ? 48 : 40 + 8 * (ext_units + 1);
      end
    end
    l3_kind = ipv4 ? 2'd1 : ipv6 ? 2'd2 : 2'd0;

    // l4
    l3_ok     = (ipv4 && !bad_l3) || (ipv6 && !bad_l3 && !ext_long && !ext_chain);
    tcp       = l3_ok && protocol == 6;
    udp       = l3_ok && protocol == 17;
    icmp      = l3_ok && protocol == (ipv4 ? 1 : 58);
    l4_kind   = tcp ? 2'd1 : udp ? 2'd2 : icmp ? 2'd3 : 2'd0;
    l4_length = tcp ? 20 : udp || icmp ? 8 : 0;
    l4_offset = ipv4 || ipv6 ? 8'(l3 + header_length) : 8'd0;
    src_port  = tcp || udp || icmp ? {b[l4_offset], b[l4_offset + 1]} : 16'd0;
    dst_port  = tcp || udp ? {b[l4_offset + 2], b[l4_offset + 3]} : 16'd0;
    tcp_flags = tcp ? b[l4_offset + 13] : 8'd0;
    required  = ipv4 || ipv6 ? l3 + header_length + l4_length : l3;

    flags = {ipv6 && (ext_long || ext_chain), l3_ok && !(tcp || udp || icmp), bad_l3, excess,
             !excess && !ipv4 && !ipv6, check && sum != 'hffff, length < required};

    hash = toeplitz({src_addr, dst_addr, src_port, dst_port}, 288);

    key        = rule_key(l3_kind, l4_kind, protocol, outer_tag, dst_addr, src_port, dst_port);
    rule_hit   = 0;
    rule_class = 0;
    rule_index = 0;
    for (int r = NUM_RULES - 1; r >= 0; r--)
      if (rules[r].enable && ((key ^ rules[r].value) & rules[r].mask) == '0) begin
        rule_hit   = 1;
        rule_class = rules[r].rule_class;
        rule_index = 8'(r);
      end

    return {rule_class, rule_hit, rule_index, hash, flags, 16'(length), l4_kind, l4_offset, tcp_flags, src_port,
            dst_port, l3_kind, 8'(l3), l3_next, protocol, hop_limit, traffic_class, flow_label, l3_length,
            src_addr, dst_addr, 16'(ethertype), 2'(vlans), outer_tag, inner_tag,
            b[6], b[7], b[8], b[9], b[10], b[11], b[0], b[1], b[2], b[3], b[4], b[5]};
  endfunction

  function automatic logic [KEY_BITS-1:0] key_of(logic [VECTOR_BITS-1:0] v);
    return {v[479:478], v[529:528], v[461:454], v[123:112], v[177:146], v[511:496], v[495:480]};
  endfunction

  function automatic string describe(logic [VECTOR_BITS-1:0] v);
    return $sformatf("class %0d hit %0d rule %0d hash %h flags %b length %0d l4 %0d@%0d flags %h ports %h/%h l3 %0d@%0d next %h proto %h hop %h tc %h flow %h len %h src %h dst %h type %h vlans %0d tags %h/%h",
                     v[597:594], v[593], v[592:585], v[584:553], v[552:546], v[545:530], v[529:528], v[527:520],
                     v[519:512], v[511:496], v[495:480], v[479:478], v[477:470], v[469:462], v[461:454],
                     v[453:446], v[445:438], v[437:418], v[417:402], v[401:274], v[273:146], v[145:130],
                     v[129:128], v[127:112], v[111:96]);
  endfunction

  // frame generator
  logic [15:0]  port_pool [4]  = '{16'd80, 16'd443, 16'd53, 16'd4789};
  logic [31:0]  addr_pool [4]  = '{32'h0a000001, 32'hc0a80164, 32'h08080808, 32'hac100a0b};
  logic [11:0]  vlan_pool [3]  = '{12'd10, 12'd20, 12'd4094};

  function automatic void put16(ref bytes_t data, input int value);
    data.push_back(8'(value >> 8));
    data.push_back(8'(value));
  endfunction

  function automatic void put_random(ref bytes_t data, input int count);
    for (int i = 0; i < count; i++)
      data.push_back(8'($urandom));
  endfunction

  function automatic logic [15:0] pick_port();
    return $urandom_range(0, 2) == 0 ? 16'($urandom) : port_pool[$urandom_range(0, 3)];
  endfunction

  function automatic void put_address(ref bytes_t data, input int bytes);
    logic [31:0] low = $urandom_range(0, 3) == 0 ? $urandom : addr_pool[$urandom_range(0, 3)];
    put_random(data, bytes - 4);
    for (int i = 3; i >= 0; i--)
      data.push_back(low[8*i +: 8]);
  endfunction

  function automatic void put_l4(ref bytes_t data, input int protocol);
    case (protocol)
      6: begin
        put16(data, pick_port());
        put16(data, pick_port());
        put_random(data, 8);
        data.push_back(8'h50);
        data.push_back(8'($urandom));
        put_random(data, 6);
      end
      17: begin
        put16(data, pick_port());
        put16(data, pick_port());
        put_random(data, 4);
      end
      default: put_random(data, 8);
    endcase
  endfunction

  // tags: 0 to 3 vlan tags; l3: 0 other ethertype, 4 ipv4, 6 ipv6; ihl 5 to 15; ext -1 for none, else the
  // extension type with ext_units; protocol of l4
  function automatic bytes_t build_frame(int tags, int l3, int ihl, int ext, int ext_units, int protocol,
                                         int payload, bit bad_sum);
    bytes_t data;
    int     start, sum;
    put_random(data, 12);
    for (int t = 0; t < tags; t++) begin
      put16(data, $urandom_range(0, 1) ? 'h8100 : 'h88a8);
      put16(data, {4'($urandom), vlan_pool[$urandom_range(0, 2)]});
    end
    case (l3)
      4: begin
        put16(data, 'h0800);
        start = data.size();
        data.push_back(8'({4'd4, 4'(ihl)}));
        data.push_back(8'($urandom));
        put16(data, 4 * ihl + 20 + payload);
        put_random(data, 4);
        data.push_back(8'($urandom_range(1, 255)));
        data.push_back(8'(protocol));
        put16(data, 0);
        put_address(data, 4);
        put_address(data, 4);
        put_random(data, 4 * ihl - 20);
        sum = 0;
        for (int w = 0; w < 2 * ihl; w++)
          sum += {data[start + 2 * w], data[start + 2 * w + 1]};
        while (sum > 'hffff)
          sum = (sum & 'hffff) + (sum >> 16);
        sum = ~sum & 'hffff;
        if (bad_sum)
          sum ^= 1 << $urandom_range(0, 15);
        data[start + 10] = 8'(sum >> 8);
        data[start + 11] = 8'(sum);
      end
      6: begin
        put16(data, 'h86dd);
        data.push_back(8'({4'd6, 4'($urandom)}));
        put_random(data, 3);
        put16(data, payload + 20);
        data.push_back(8'(ext >= 0 ? ext : protocol));
        data.push_back(8'($urandom));
        put_address(data, 16);
        put_address(data, 16);
        if (ext >= 0) begin
          data.push_back(8'(protocol));
          data.push_back(8'(ext_units));
          put_random(data, 6 + 8 * ext_units);
        end
      end
      default: put16(data, $urandom_range(0, 1) ? 'h0806 : $urandom_range(0, 'hffff));
    endcase
    if (l3 != 0)
      put_l4(data, protocol);
    put_random(data, payload);
    return data;
  endfunction

  function automatic int pick_protocol(bit ipv6);
    case ($urandom_range(0, 9))
      0, 1, 2, 3: return 6;
      4, 5, 6:    return 17;
      7, 8:       return ipv6 ? 58 : 1;
      default:    return $urandom_range(0, 1) ? 47 : $urandom_range(0, 255);
    endcase
  endfunction

  function automatic bytes_t random_frame(bit with_errors, output string kind);
    int     tags = $urandom_range(0, 9) < 6 ? 0 : $urandom_range(1, 2);
    int     l3 = $urandom_range(0, 9) < 5 ? 4 : $urandom_range(0, 9) < 8 ? 6 : 0;
    int     ihl = $urandom_range(0, 2) == 0 ? $urandom_range(6, 15) : 5;
    int     ext = -1, units = 0;
    int     payload = $urandom_range(0, max_payload);
    int     protocol = pick_protocol(l3 == 6);
    int     error = with_errors ? $urandom_range(0, 11) : 99;
    bit     bad_sum = error == 1;
    bytes_t data;
    if (l3 == 6 && $urandom_range(0, 2) == 0) begin
      int types [4] = '{0, 43, 44, 60};
      ext   = types[$urandom_range(0, 3)];
      units = $urandom_range(0, 4);
    end
    case (error)
      2: l3 = 0;
      3: tags = 3;
      5: if (l3 == 6) begin
        ext   = 43;
        units = $urandom_range(5, 255);
      end
      6: if (l3 == 6) begin
        ext      = 0;
        protocol = 60;
      end
      default: ;
    endcase
    data = build_frame(tags, l3, ihl, ext, units, protocol, payload, bad_sum);
    case (error)
      0: data = data[0:$urandom_range(0, data.size() > 80 ? 80 : data.size() - 1)];
      4: if (data.size() > 14 + 4 * tags)
        data[14 + 4 * tags] = $urandom_range(0, 1) ? 8'h45 ^ 8'h30 : {data[14 + 4 * tags][7:4], 4'($urandom_range(0, 4))};
      7: if (l3 != 0)
        data[14 + 4 * tags + (l3 == 6 ? 6 : 9)] = 8'($urandom);
      default: ;
    endcase
    kind = $sformatf("tags %0d l3 %0d ihl %0d ext %0d/%0d protocol %0d error %0d length %0d", tags, l3, ihl, ext,
                     units, protocol, error, data.size());
    return data;
  endfunction

  function automatic void queue_frame(bytes_t data, string kind);
    frame_t frame = new();
    frame.id   = next_id++;
    frame.data = data;
    frame.kind = kind;
    recent_keys.push_back(key_of(reference(data)));
    if (recent_keys.size() > 16)
      void'(recent_keys.pop_front());
    for (int start = 0; start < data.size(); start += DATA_BYTES) begin
      word_t word = new();
      word.frame = frame;
      word.first = start == 0;
      word.eof   = start + DATA_BYTES >= data.size();
      word.count = COUNT_BITS'(data.size() - start);
      // bytes past the end of a frame are filled, since the parser must ignore them
      for (int k = 0; k < DATA_BYTES; k++)
        word.data[8*k +: 8] = start + k < data.size() ? data[start + k] : 8'($urandom);
      stream.push_back(word);
    end
    sent++;
  endfunction

  function automatic rule_t random_rule();
    rule_t rule = new();
    logic [KEY_BITS-1:0] value;
    rule.enable     = $urandom_range(0, 9) != 0;
    rule.rule_class = 4'($urandom);
    value = rule_key(2'($urandom_range(0, 2)), 2'($urandom_range(0, 3)), 8'(pick_protocol($urandom_range(0, 1))),
                     {4'd0, vlan_pool[$urandom_range(0, 2)]}, {96'd0, addr_pool[$urandom_range(0, 3)]},
                     port_pool[$urandom_range(0, 3)], port_pool[$urandom_range(0, 3)]);
    // half the rules take their value from a recent frame, with whole fields masked off at random
    if (recent_keys.size() > 0 && $urandom_range(0, 1)) begin
      logic [6:0] fields = 7'($urandom_range(1, 127));
      rule.value = recent_keys[$urandom_range(0, recent_keys.size() - 1)];
      rule.mask  = {{2{fields[6]}}, {2{fields[5]}}, {8{fields[4]}}, {12{fields[3]}}, {32{fields[2]}}, {16{fields[1]}},
                    {16{fields[0]}}};
      // a flipped bit under the mask makes a near miss
      if ($urandom_range(0, 3) == 0)
        rule.value[$urandom_range(0, KEY_BITS - 1)] ^= 1'b1;
      return rule;
    end
    case ($urandom_range(0, 6))
      0: rule.mask = {2'b00, 2'b11, 8'h00, 12'h000, 32'h0, 16'h0000, 16'hffff};
      1: rule.mask = {2'b00, 2'b00, 8'hff, 12'h000, 32'h0, 16'h0000, 16'h0000};
      2: rule.mask = {2'b11, 2'b00, 8'h00, 12'h000, 32'hffffffff, 16'h0000, 16'h0000};
      3: rule.mask = {2'b00, 2'b00, 8'h00, 12'hfff, 32'h0, 16'h0000, 16'h0000};
      4: rule.mask = '0;
      5: rule.mask = {2'b11, 2'b11, 8'h00, 12'h000, 32'hffffff00, 16'hffff, 16'h0000};
      default: begin
        rule.mask = {$urandom, $urandom, $urandom} & {$urandom, $urandom, $urandom};
        value     = {$urandom, $urandom, $urandom};
      end
    endcase
    rule.value = value & ($urandom_range(0, 3) == 0 ? {$urandom, $urandom, $urandom} : {KEY_BITS{1'b1}});
    rule.value = rule.value | (value & rule.mask);
    return rule;
  endfunction

  // the last rule of a loaded table matches a whole kind, so that most runs see hits behind the narrower rules
  function automatic rule_t broad_rule();
    rule_t rule = new();
    rule.enable     = 1'b1;
    rule.rule_class = 4'($urandom);
    rule.value      = recent_keys[$urandom_range(0, recent_keys.size() - 1)];
    case ($urandom_range(0, 2))
      0:       rule.mask = {2'b11, 86'd0};
      1:       rule.mask = {2'b00, 2'b11, 84'd0};
      default: rule.mask = {4'd0, 8'hff, 76'd0};
    endcase
    return rule;
  endfunction

  // clocks
  initial begin
    #1;
    forever #(parser_period / 2.0) parser_clk = clk_sel ? 1'b1 : ~parser_clk;
  end

  initial begin
    #1;
    forever #(bypass_period / 2.0) bypass_clk = ~bypass_clk;
  end

  always @(posedge clock)
    cycles <= cycles + 1;

  // source, table port and sink
  always @(posedge clock) begin
    bit hold;

    if (!rst_n && (in_ready || tbl_ready || out_valid))
      fail($sformatf("ready %0b, table ready %0b or valid %0b while in reset", in_ready, tbl_ready, out_valid));

    // a table write in the cycle of a last word counts for that frame
    if (tbl_valid && tbl_ready) begin
      rules[tbl_index].enable     = tbl_rule[RULE_BITS-1];
      rules[tbl_index].rule_class = tbl_rule[RULE_BITS-2 -: 4];
      rules[tbl_index].mask       = tbl_rule[2*KEY_BITS-1 -: KEY_BITS];
      rules[tbl_index].value      = tbl_rule[KEY_BITS-1:0];
      table_writes++;
      last_activity = cycles;
      void'(requests.pop_front());
    end

    if (in_valid && in_ready) begin
      word_t word;
      word = stream.pop_front();
      last_activity = cycles;
      if (word.eof) begin
        expect_t entry;
        entry        = new();
        entry.frame  = word.frame;
        entry.vector = reference(word.frame.data);
        expected.push_back(entry);
      end
    end

    if (out_valid && out_ready) begin
      last_activity = cycles;
      if (expected.size() == 0) begin
        fail($sformatf("header vector %s not expected", describe(out_header)));
      end else begin
        expect_t entry;
        entry = expected.pop_front();
        if (out_header !== entry.vector)
          fail($sformatf("frame %0d (%s)\n    got      %s\n    expected %s", entry.frame.id, entry.frame.kind,
                         describe(out_header), describe(entry.vector)));
        received++;
        rule_hits += out_header[593];
        for (int f = 0; f < 7; f++)
          flag_seen[f] += out_header[546 + f];
        kind_seen[out_header[479:478]][out_header[529:528]]++;
      end
    end

    // a vector waiting for out_ready holds still
    if (held && out_valid && out_header !== held_header)
      fail("header vector changed while it waited for out_ready");
    held        = out_valid && !out_ready;
    held_header = out_header;

    hold = in_valid && !in_ready;
    if (stream.size() == 0 || (!hold && !offer_now && $urandom_range(0, 99) < stall_percent)) begin
      in_valid <= hold && stream.size() > 0;
    end else begin
      in_valid <= 1'b1;
      in_data  <= stream[0].data;
      in_eof   <= stream[0].eof;
      in_bytes <= stream[0].count;
    end

    if (requests.size() > 0) begin
      tbl_valid <= 1'b1;
      tbl_index <= INDEX_BITS'(requests[0].index);
      tbl_rule  <= requests[0].rule.pack();
    end else begin
      tbl_valid <= 1'b0;
    end

    out_ready <= $urandom_range(0, 99) < ready_percent;
  end

  function automatic void write_rule(int index, rule_t rule);
    request_t request = new();
    request.index = index;
    request.rule  = rule;
    requests.push_back(request);
  endfunction

  task automatic load_table();
    // keys of a few frames like those to come, for the rules to aim at
    repeat (8) begin
      string  kind;
      bytes_t data;
      data = random_frame(0, kind);
      recent_keys.push_back(key_of(reference(data)));
    end
    for (int r = 0; r < NUM_RULES - 1; r++)
      write_rule(r, random_rule());
    write_rule(NUM_RULES - 1, broad_rule());
    while (requests.size() > 0)
      @(posedge clock);
  endtask

  function automatic real clock_period();
    return clk_sel ? bypass_period : parser_period;
  endfunction

  // reset
  task automatic reset_pulse(int length, bit mid_frame);
    int    edges;
    word_t offered;
    if (mid_frame) begin
      // wait until a frame is part way in
      int guard = 0;
      while ((stream.size() == 0 || stream[0].first) && guard < 2000) begin
        @(posedge clock);
        guard++;
      end
    end
    #($urandom_range(0, int'(parser_period * 1000) - 1) * 1ps);
    rst_n = 1'b0;
    resets++;
    dropped += expected.size();
    expected.delete();
    foreach (rules[r])
      rules[r].enable = 0;
    requests.delete();
    // the source drops the rest of its frame and offers a fresh one through the reset
    while (stream.size() > 0 && !stream[0].first) begin
      if (stream[0].eof)
        dropped++;
      void'(stream.pop_front());
    end
    repeat (length) @(posedge clock);
    #(parser_period / 4.0);
    if (stream.size() == 0) begin
      string kind;
      bytes_t data = random_frame(0, kind);
      queue_frame(data, kind);
    end
    // the source and the table port already offer a frame and a rule when the reset ends
    write_rule($urandom_range(0, NUM_RULES - 1), random_rule());
    offer_now = 1'b1;
    @(posedge clock);
    #(clock_period() / 4.0);
    if (!in_valid || !tbl_valid)
      fail("the source or the table port had nothing to offer at the end of the reset");
    offered = stream[0];
    rst_n   = 1'b1;
    // the synchroniser releases the parser on the second edge, and the frame and the rule go in on the third
    edges = 0;
    do begin
      @(posedge clock);
      #(clock_period() / 4.0);
      edges++;
    end while (!in_ready && edges < 10);
    if (edges != 2 || !tbl_ready)
      fail($sformatf("ready rose %0d edges after reset, expected 2 (table ready %0b)", edges, tbl_ready));
    @(posedge clock);
    #(clock_period() / 4.0);
    if ((stream.size() > 0 && stream[0] == offered) || requests.size() > 0)
      fail("the first word or the rule offered at the end of the reset was not taken in the first cycle");
    offer_now = 1'b0;
  endtask

  // traffic
  task automatic generate_traffic(int count, bit with_errors);
    for (int n = 0; n < count; n++) begin
      string  kind;
      bytes_t data = random_frame(with_errors, kind);
      while (stream.size() > 64)
        @(posedge clock);
      queue_frame(data, kind);
      if (table_percent > 0 && $urandom_range(0, 99) < table_percent)
        write_rule($urandom_range(0, NUM_RULES - 1), random_rule());
    end
  endtask

  // every kind the parser accepts, each at a few lengths
  task automatic all_kinds();
    int ext_types [4] = '{0, 43, 44, 60};
    int protocols [5] = '{6, 17, 1, 58, 47};
    for (int tags = 0; tags <= 2; tags++) begin
      queue_frame(build_frame(tags, 0, 5, -1, 0, 6, $urandom_range(0, 40), 0), "other ethertype");
      for (int p = 0; p < 5; p++) begin
        for (int ihl = 5; ihl <= 15; ihl++)
          queue_frame(build_frame(tags, 4, ihl, -1, 0, protocols[p], $urandom_range(0, 64), 0), "ipv4");
        queue_frame(build_frame(tags, 6, 5, -1, 0, protocols[p], $urandom_range(0, 64), 0), "ipv6");
        foreach (ext_types[e])
          for (int units = 0; units <= 4; units++)
            queue_frame(build_frame(tags, 6, 5, ext_types[e], units, protocols[p], $urandom_range(0, 64), 0),
                        "ipv6 with extension");
      end
      while (stream.size() > 0)
        @(posedge clock);
    end
  endtask

  // each malformed kind, and every cut of one frame of each l4 kind
  task automatic malformed();
    bytes_t data;
    queue_frame(build_frame(0, 4, 5, -1, 0, 6, 10, 1), "bad checksum");
    queue_frame(build_frame(1, 4, 9, -1, 0, 17, 10, 1), "bad checksum with options");
    queue_frame(build_frame(0, 0, 5, -1, 0, 6, 10, 0), "unknown ethertype");
    queue_frame(build_frame(3, 4, 5, -1, 0, 6, 10, 0), "third vlan tag");
    queue_frame(build_frame(3, 6, 5, -1, 0, 6, 10, 0), "third vlan tag on ipv6");
    queue_frame(build_frame(0, 6, 5, 60, 9, 6, 10, 0), "extension too long");
    queue_frame(build_frame(2, 6, 5, 0, 0, 43, 10, 0), "two extension headers");
    data = build_frame(0, 4, 5, -1, 0, 6, 10, 0);
    data[14] = 8'h44;
    queue_frame(data, "ipv4 header length 4");
    data = build_frame(0, 4, 5, -1, 0, 6, 10, 0);
    data[14] = 8'h65;
    queue_frame(data, "ipv4 version 6");
    data = build_frame(1, 6, 5, -1, 0, 17, 10, 0);
    data[18] = 8'h46;
    queue_frame(data, "ipv6 version 4");
    for (int p = 0; p < 4; p++) begin
      int protocols [4] = '{6, 17, 1, 58};
      bytes_t whole = build_frame(p % 3, p == 3 ? 6 : 4, p == 1 ? 15 : 5, p == 3 ? 43 : -1, 4, protocols[p], 0, 0);
      for (int cut = 1; cut <= whole.size(); cut++)
        queue_frame(whole[0:cut-1], $sformatf("cut at %0d", cut));
      while (stream.size() > 0)
        @(posedge clock);
    end
  endtask

  task automatic wait_quiet(int limit);
    longint start = cycles;
    last_activity = cycles;
    forever begin
      @(posedge clock);
      if (stream.size() == 0 && expected.size() == 0 && requests.size() == 0 && cycles - last_activity > 50)
        break;
      if (cycles - start > limit) begin
        fail($sformatf("traffic did not drain: %0d words and %0d vectors left", stream.size(), expected.size()));
        break;
      end
    end
  endtask

  // watchdog
  initial begin
    #(400us);
    $display("BENCH ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    real    ns;
    int     ps;
    longint start;

    if (!$value$plusargs("test=%s", test))
      test = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", ns))
      parser_period = ns;
    if ($value$plusargs("bypass_ps=%d", ps))
      bypass_period = ps / 1000.0;
    if (!$value$plusargs("frames=%d", frame_count))
      frame_count = 400;

    foreach (rules[r]) begin
      rules[r] = new();
      rules[r].enable = 0;
    end

    // the hash model against the published Toeplitz example (IPv4 with ports)
    if (toeplitz({192'd0, 32'h420995bb, 32'ha18e6450, 16'd2794, 16'd1766}, 96) !== 32'h51ccc178)
      fail("the reference Toeplitz hash does not match its published example");

    stall_percent = 0;
    ready_percent = 100;
    table_percent = 0;
    max_payload   = 64;
    clk_sel       = test == "bypass";
    cycles        = 0;
    rst_n         = 1'b0;
    repeat (5) @(posedge clock);
    #(parser_period / 4.0);
    rst_n = 1'b1;
    repeat (5) @(posedge clock);

    case (test)
      "smoke": begin
        load_table();
        generate_traffic(60, 0);
        wait_quiet(20000);
      end
      "kinds": begin
        load_table();
        stall_percent = 10;
        ready_percent = 90;
        all_kinds();
        wait_quiet(20000);
      end
      "errors": begin
        load_table();
        stall_percent = 20;
        ready_percent = 80;
        malformed();
        generate_traffic(frame_count, 1);
        wait_quiet(20000);
      end
      "stalls": begin
        load_table();
        max_payload = 300;
        for (int phase = 0; phase < 4; phase++) begin
          stall_percent = phase == 0 ? 70 : phase == 1 ? 0 : 40;
          ready_percent = phase == 0 ? 100 : phase == 1 ? 10 : 50;
          generate_traffic(frame_count / 4, 0);
          wait_quiet(40000);
        end
        // a frame past 65535 bytes, whose length saturates
        queue_frame(build_frame(1, 4, 5, -1, 0, 6, 70000, 0), "longer than 65535 bytes");
        wait_quiet(40000);
      end
      "table": begin
        stall_percent = 20;
        ready_percent = 70;
        table_percent = 40;
        generate_traffic(frame_count, 1);
        wait_quiet(40000);
      end
      "reset": begin
        load_table();
        stall_percent = 20;
        ready_percent = 60;
        fork
          generate_traffic(frame_count, 1);
          for (int r = 0; r < 6; r++) begin
            repeat ($urandom_range(100, 600)) @(posedge clock);
            reset_pulse($urandom_range(1, 6), r != 5);
          end
        join
        wait_quiet(40000);
      end
      "bypass": begin
        load_table();
        stall_percent = 10;
        ready_percent = 90;
        table_percent = 5;
        generate_traffic(frame_count / 2, 1);
        wait_quiet(40000);
      end
      "random": begin
        stall_percent = $urandom_range(0, 50);
        ready_percent = $urandom_range(30, 100);
        table_percent = 10;
        max_payload   = 200;
        load_table();
        generate_traffic(frame_count, 1);
        wait_quiet(40000);
      end
      "workload": begin
        load_table();
        ready_percent = 95;
        max_payload   = 160;
        start         = cycles;
        generate_traffic(frame_count * 2, 0);
        wait_quiet(60000);
        $display("FIGURE cycles %0d", last_activity - start);
      end
      default:
        fail({"unknown test ", test});
    endcase

    $display("test %s: %0d frames sent, %0d vectors checked, %0d dropped in %0d resets, %0d table writes, %0d rule hits",
             test, sent, received, dropped, resets, table_writes, rule_hits);
    $display("flags seen (truncated first): %p", flag_seen);
    // the directed runs must have reached every flag and every accepted l3 and l4 kind
    if (test == "errors")
      foreach (flag_seen[f])
        if (flag_seen[f] == 0)
          fail($sformatf("error flag %0d was never raised", f));
    if (test == "kinds")
      for (int l3 = 1; l3 <= 2; l3++)
        for (int l4 = 0; l4 <= 3; l4++)
          if (kind_seen[l3][l4] == 0)
            fail($sformatf("no frame of l3 kind %0d and l4 kind %0d", l3, l4));
    if (rule_hits == 0)
      fail($sformatf("none of %0d vectors hit a rule, so the table went untested", received));
    if (received == 0)
      fail("no header vector was checked");
    if (sent != received + dropped)
      fail($sformatf("%0d frames sent, %0d checked and %0d dropped", sent, received, dropped));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
