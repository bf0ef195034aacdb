package hp_pkg;

  typedef enum logic [1:0] {
    L3_NONE = 2'd0,
    L3_IPV4 = 2'd1,
    L3_IPV6 = 2'd2
  } l3_kind_t;

  typedef enum logic [1:0] {
    L4_NONE = 2'd0,
    L4_TCP  = 2'd1,
    L4_UDP  = 2'd2,
    L4_ICMP = 2'd3
  } l4_kind_t;

  typedef struct packed {
    logic ext_unsupported;
    logic l4_unknown;
    logic bad_l3;
    logic vlan_excess;
    logic unknown_ethertype;
    logic bad_checksum;
    logic truncated;
  } errors_t;

  typedef struct packed {
    logic [3:0]   rule_class;
    logic         rule_hit;
    logic [7:0]   rule_index;
    logic [31:0]  flow_hash;
    errors_t      errors;
    logic [15:0]  frame_length;
    l4_kind_t     l4_kind;
    logic [7:0]   l4_offset;
    logic [7:0]   tcp_flags;
    logic [15:0]  src_port;
    logic [15:0]  dst_port;
    l3_kind_t     l3_kind;
    logic [7:0]   l3_offset;
    logic [7:0]   l3_next;
    logic [7:0]   protocol;
    logic [7:0]   hop_limit;
    logic [7:0]   traffic_class;
    logic [19:0]  flow_label;
    logic [15:0]  l3_length;
    logic [127:0] src_addr;
    logic [127:0] dst_addr;
    logic [15:0]  ethertype;
    logic [1:0]   vlan_count;
    logic [15:0]  outer_tag;
    logic [15:0]  inner_tag;
    logic [47:0]  src_mac;
    logic [47:0]  dst_mac;
  } header_vector_t;

  localparam int VECTOR_BITS = $bits(header_vector_t);

  // rule key, most significant field first
  typedef struct packed {
    l3_kind_t    l3_kind;
    l4_kind_t    l4_kind;
    logic [7:0]  protocol;
    logic [11:0] vlan_id;
    logic [31:0] dst_addr;
    logic [15:0] src_port;
    logic [15:0] dst_port;
  } rule_key_t;

  localparam int CLASS_BITS = 4;

  typedef struct packed {
    logic                  enable;
    logic [CLASS_BITS-1:0] rule_class;
    rule_key_t             mask;
    rule_key_t             value;
  } rule_t;

  localparam int RULE_BITS = $bits(rule_t);

  // default key of the Receive Side Scaling Toeplitz hash
  localparam logic [319:0] HASH_KEY =
    320'h6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa;

  localparam int HASH_INPUT_BITS = 288;

  function automatic logic [31:0][HASH_INPUT_BITS-1:0] hash_masks();
    logic [31:0][HASH_INPUT_BITS-1:0] masks;
    for (int b = 0; b < 32; b++)
      for (int i = 0; i < HASH_INPUT_BITS; i++)
        masks[b][HASH_INPUT_BITS-1-i] = HASH_KEY[288 - i + b];
    return masks;
  endfunction

  // terms left after a number of 3:2 carry-save levels
  function automatic int carry_save_count(int inputs, int levels);
    int count = inputs;
    for (int l = 0; l < levels; l++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

endpackage
