// ============================================================================
// cnoc_fabric_tb_pkg.sv : fabric testbench state, traffic and scoreboard
// ============================================================================

package cnoc_fabric_tb_pkg;

  import cnoc_pkg::*;
  import cnoc_ref_pkg::*;

  // ==========================================================================
  // Hop counts
  // ==========================================================================

  function automatic int x_hops(int src, int dest);
    int forward;
    forward = x_distance(router_x(src), dest);
    return (forward == 3) ? 1 : forward;
  endfunction

  function automatic int y_hops(int src, int dest);
    return int'(y_distance(router_y(src), dest));
  endfunction

  // Escape class 1 exists only after an X hop from x = 3 on X+ or from x = 0
  // on X-, so only such pairs may eject on VC 1
  function automatic bit may_cross_dateline(int src, int dest);
    int forward;
    int x;
    forward = x_distance(router_x(src), dest);
    x       = router_x(src);
    case (forward)
      1:       return x == 3;
      2:       return 1;
      3:       return x == 0;
      default: return 0;
    endcase
  endfunction

  // ==========================================================================
  // Bench control
  // ==========================================================================

  longint unsigned cycle = 0;
  bit              judging = 0;
  int              error_count = 0;
  int              error_limit = 25;
  int unsigned     seed = 1;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("BENCH ERROR @%0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("BENCH NOTE  @%0d: %s", cycle, message);
  endfunction

  // xorshift32, one stream per user so that results do not depend on
  // the order in which the simulator runs the cluster blocks
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(ref int unsigned state, int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  // ==========================================================================
  // Flit payload
  // ==========================================================================
  // Bit 127 of the uncomplemented payload is 0, so a receiver recovers the
  // polarity of a complement-alternating stream from that bit alone.

  localparam int SEQ_WIDTH = 24;

  typedef enum logic {PAYLOAD_PATTERN = 1'b0, PAYLOAD_TAGGED = 1'b1} payload_kind_e;

  typedef struct {
    payload_kind_e kind;
    int            src;
    int            index;
    int            seq;
  } payload_t;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [96:0] filler(payload_kind_e kind, int src, int seq, int index);
    logic [63:0] low;
    logic [63:0] high;
    if (kind == PAYLOAD_PATTERN) begin
      return {1'b1, {48{2'b01}}};
    end
    low  = mix64({32'(seq), 8'(src), 8'(index), 16'hC0C0});
    high = mix64(low);
    return {high[32:0], low};
  endfunction

  function automatic logic [127:0] payload(payload_kind_e kind, int src, int seq, int index,
                                           bit invert);
    logic [127:0] plain;
    if (kind == PAYLOAD_PATTERN) begin
      seq   = 0;
      index = 0;
    end
    plain = {1'b0, logic'(kind), 3'(src), 2'(index), SEQ_WIDTH'(seq),
             filler(kind, src, seq, index)};
    return invert ? ~plain : plain;
  endfunction

  function automatic bit decode_payload(logic [127:0] data, output payload_t fields);
    logic [127:0] plain;
    plain        = data[127] ? ~data : data;
    fields.kind  = payload_kind_e'(plain[126]);
    fields.src   = int'(plain[125:123]);
    fields.index = int'(plain[122:121]);
    fields.seq   = int'(plain[120:97]);
    return plain[96:0] == filler(fields.kind, fields.src, fields.seq, fields.index);
  endfunction

  // ==========================================================================
  // Cluster traffic settings
  // ==========================================================================

  typedef enum int {
    TRAFFIC_IDLE,
    TRAFFIC_VIRUS,
    TRAFFIC_RANDOM,
    TRAFFIC_FIXED,
    TRAFFIC_QUEUE,
    TRAFFIC_GARBAGE
  } traffic_mode_e;

  typedef struct {
    int dest;
    int vc;
    int length;
  } request_t;

  traffic_mode_e traffic_mode [8] = '{default: TRAFFIC_IDLE};
  int            inject_percent [8] = '{default: 0};
  int            fixed_dest [8] = '{default: 0};
  bit [2:0]      vc_mask [8] = '{default: 0};
  bit [7:0]      dest_mask [8] = '{default: 0};
  int            length_min [8] = '{default: 0};
  int            length_max [8] = '{default: 0};
  request_t      requests [8][$];

  // Receiver side of each cluster
  int            buffer_depth [8] = '{default: 0};
  int            credit_spacing [8] = '{default: 1};
  int            stall_percent [8] = '{default: 0};
  bit            hold_buffer [8] = '{default: 0};
  int            release_count [8] = '{default: 0};

  // Protocol faults injected on purpose
  int            rogue_headless [8] = '{default: 0};
  bit            rogue_during_reset [8] = '{default: 0};

  // Set by the bench top at a fabric reset and cleared by each cluster once
  // it has seen the fabric's ready rise again
  bit            resync_pending [8] = '{default: 0};

  // ==========================================================================
  // Cluster statistics
  // ==========================================================================

  longint        flits_sent [8] = '{default: 0};
  longint        heads_sent [8] = '{default: 0};
  longint        flits_received [8] = '{default: 0};
  longint        heads_received [8] = '{default: 0};
  longint        window_flits [8] = '{default: 0};
  bit            measuring = 0;
  int            sender_credits [8][3] = '{default: '{default: 0}};
  int            sender_index [8][3] = '{default: '{default: 0}};
  int            sender_remaining [8][3] = '{default: '{default: 0}};
  bit            sender_busy [8] = '{default: 0};
  int            receiver_occupancy [8] = '{default: 0};
  int            receiver_vc_occupancy [8][3] = '{default: '{default: 0}};
  longint        first_credit_cycle [8] = '{default: 0};
  longint        fabric_ready_rise_cycle [8] = '{default: 0};
  longint        first_flit_cycle [8] = '{default: 0};
  longint        last_progress_cycle = 0;

  // Set by the link monitor, where the build includes it
  bit            link_monitor_on = 0;
  longint        escape_link_flits = 0;
  longint        dateline_escape_flits [8][4] = '{default: '{default: 0}};

  function automatic void clear_statistics();
    for (int r = 0; r < 8; r++) begin
      flits_sent[r]     = 0;
      heads_sent[r]     = 0;
      flits_received[r] = 0;
      heads_received[r] = 0;
      window_flits[r]   = 0;
    end
  endfunction

  // Queued requests still go out
  function automatic void set_idle();
    for (int r = 0; r < 8; r++) begin
      if (traffic_mode[r] != TRAFFIC_QUEUE) begin
        traffic_mode[r] = TRAFFIC_IDLE;
      end
    end
  endfunction

  function automatic void set_defaults();
    for (int r = 0; r < 8; r++) begin
      traffic_mode[r]       = TRAFFIC_IDLE;
      inject_percent[r]     = 100;
      fixed_dest[r]         = r;
      vc_mask[r]            = 3'b111;
      dest_mask[r]          = 8'hFF;
      length_min[r]         = 1;
      length_max[r]         = 4;
      buffer_depth[r]       = 15;
      credit_spacing[r]     = 1;
      stall_percent[r]      = 0;
      hold_buffer[r]        = 0;
      release_count[r]      = 0;
      rogue_headless[r]     = 0;
      rogue_during_reset[r] = 0;
      resync_pending[r]     = 0;
      first_credit_cycle[r] = -1;
      first_flit_cycle[r]   = -1;
      requests[r].delete();
    end
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    int     src;
    int     dest;
    int     vc;
    int     length;
    int     sent;
    int     received;
    bit     droppable;
    bit     cut;
    bit     done;
    int     head_vc;
    longint head_sent_cycle;
    longint head_received_cycle;
    longint tail_received_cycle;
  } packet_t;

  typedef struct {
    bit open;
    bit pattern;
    int key;
    int src;
    int index;
  } receive_state_t;

  class fabric_board;

    packet_t        packets [int];
    cnoc_packet     reference_packets [int];
    cnoc_scoreboard reference;
    int             next_seq [8];
    receive_state_t receiving [8][3];
    longint         pattern_packets_sent [8][8];
    longint         pattern_packets_done [8][8];
    bit             dest_window [8];
    longint         hop_flits;
    longint         x_hop_flits;
    longint         y_hop_flits;
    longint         hop_heads;
    longint         x_hop_heads;
    longint         y_hop_heads;
    int             closes_seen;
    int             dropped_seen;
    int             outstanding;
    int             vc1_ejections;
    int             pattern_outstanding;

    function new();
      reference           = new();
      hop_flits           = 0;
      x_hop_flits         = 0;
      y_hop_flits         = 0;
      hop_heads           = 0;
      x_hop_heads         = 0;
      y_hop_heads         = 0;
      closes_seen         = 0;
      dropped_seen        = 0;
      outstanding         = 0;
      vc1_ejections       = 0;
      pattern_outstanding = 0;
      for (int r = 0; r < 8; r++) begin
        next_seq[r]    = 0;
        dest_window[r] = 0;
        for (int v = 0; v < 3; v++) begin
          receiving[r][v] = '{open: 0, pattern: 0, key: 0, src: 0, index: 0};
        end
        for (int d = 0; d < 8; d++) begin
          pattern_packets_sent[r][d] = 0;
          pattern_packets_done[r][d] = 0;
        end
      end
    endfunction

    // Expected packets still to arrive are counted as they change state
    function void lose_packet(int key);
      if (!packets[key].done && !packets[key].droppable) begin
        outstanding--;
      end
      packets[key].droppable = 1;
      reference_packets[key].may_be_cut = 1;
    endfunction

    function void complete(int key);
      if (!packets[key].done && !packets[key].droppable) begin
        outstanding--;
      end
      packets[key].done = 1;
    endfunction

    static function int make_key(int src, int seq);
      return (src << SEQ_WIDTH) | (seq & ((1 << SEQ_WIDTH) - 1));
    endfunction

    // Sender side
    function int open_packet(int src, int dest, int vc, int length, bit droppable,
                             bit pattern);
      int key;
      packet_t item;
      key                      = make_key(src, next_seq[src]);
      next_seq[src]            = (next_seq[src] + 1) % (1 << SEQ_WIDTH);
      item.src                 = src;
      item.dest                = dest;
      item.vc                  = vc;
      item.length              = length;
      item.sent                = 0;
      item.received            = 0;
      item.droppable           = droppable | dest_window[dest];
      item.cut                 = 0;
      item.done                = 0;
      item.head_vc             = -1;
      item.head_sent_cycle     = cycle;
      item.head_received_cycle = -1;
      item.tail_received_cycle = -1;
      packets[key]             = item;
      reference_packets[key]   = new(key, src, vc, dest, length);
      reference_packets[key].sent_cycle = cycle;
      reference_packets[key].may_be_cut = item.droppable;
      reference.add(reference_packets[key]);
      if (pattern) begin
        packets[key].droppable = 1;
        pattern_packets_sent[src][dest]++;
        pattern_outstanding++;
      end else if (!item.droppable) begin
        outstanding++;
      end
      return key;
    endfunction

    function void flit_sent(int key, logic [127:0] data);
      packets[key].sent++;
      reference_packets[key].data.push_back(data);
    endfunction

    // A cluster reset cut the packet, so the fabric owes a closing tail
    function void cut_packet(int key);
      packets[key].cut = 1;
      reference_packets[key].may_be_cut = 1;
    endfunction

    function void fabric_reset();
      foreach (packets[key]) begin
        if (!packets[key].done) begin
          lose_packet(key);
        end
      end
    endfunction

    function void dest_reset_begin(int dest);
      dest_window[dest] = 1;
      foreach (packets[key]) begin
        if (!packets[key].done && packets[key].dest == dest) begin
          lose_packet(key);
        end
      end
    endfunction

    function void dest_reset_end(int dest);
      dest_window[dest] = 0;
    endfunction

    function void account_hops(int src, int dest, bit head);
      hop_flits   += min_hops(src, dest);
      x_hop_flits += x_hops(src, dest);
      y_hop_flits += y_hops(src, dest);
      if (head) begin
        hop_heads   += min_hops(src, dest);
        x_hop_heads += x_hops(src, dest);
        y_hop_heads += y_hops(src, dest);
      end
    endfunction

    // Receiver side
    function void terminate(int dest);
      for (int v = 0; v < 3; v++) begin
        receiving[dest][v].open = 0;
        reference.abandon(dest, v);
      end
    endfunction

    function void receive(int dest, int vc, bit head, bit tail, bit error,
                          int flit_dest, logic [127:0] data);
      payload_t fields;
      bit       filler_ok;
      int       key;
      string    where;
      flit_t    beat;
      where = $sformatf("router %0d vc %0d", dest, vc);

      // Reference scoreboard of both benches first, then this bench's own rules
      beat.valid = 1;
      beat.vc    = 2'(vc);
      beat.head  = head;
      beat.tail  = tail;
      beat.error = error;
      beat.dest  = 3'(flit_dest);
      beat.data  = data;
      reference.observe(dest, beat, cycle);

      if (vc == 3) begin
        fail($sformatf("%s: illegal VC 3 at ejection", where));
        return;
      end
      if (flit_dest != dest) begin
        fail($sformatf("%s: flit for router %0d ejected here", where, flit_dest));
      end

      // Closing tail inserted by the fabric
      if (error) begin
        if (!receiving[dest][vc].open || receiving[dest][vc].pattern) begin
          fail($sformatf("%s: error flit outside a packet", where));
          return;
        end
        key = receiving[dest][vc].key;
        receiving[dest][vc].open = 0;
        if (head || !tail || data != '0) begin
          fail($sformatf("%s: closing flit malformed (head %0b tail %0b data %h)",
                         where, head, tail, data));
        end
        if (!packets[key].cut) begin
          fail($sformatf("%s: packet %0d.%0d closed but its source never reset",
                         where, packets[key].src, key & 'hFFFFFF));
        end else if (packets[key].received != packets[key].sent) begin
          fail($sformatf("%s: packet closed after %0d of %0d accepted flits",
                         where, packets[key].received, packets[key].sent));
        end
        complete(key);
        packets[key].tail_received_cycle = cycle;
        closes_seen++;
        account_hops(packets[key].src, dest, 0);
        return;
      end

      filler_ok = decode_payload(data, fields);
      if (!filler_ok) begin
        fail($sformatf("%s: payload corrupt (%h)", where, data));
        return;
      end

      // Framing
      if (head) begin
        if (vc == 1) begin
          vc1_ejections++;
          if (!may_cross_dateline(fields.src, dest)) begin
            fail($sformatf("%s: packet from router %0d ejected on vc 1 but no minimal path crosses the dateline",
                           where, fields.src));
          end
        end
        if (receiving[dest][vc].open) begin
          fail($sformatf("%s: head inside an open packet from router %0d",
                         where, receiving[dest][vc].src));
        end
        receiving[dest][vc].open    = !tail;
        receiving[dest][vc].pattern = (fields.kind == PAYLOAD_PATTERN);
        receiving[dest][vc].src     = fields.src;
        receiving[dest][vc].index   = 0;
      end else begin
        if (!receiving[dest][vc].open) begin
          fail($sformatf("%s: body flit from router %0d with no open packet", where,
                         fields.src));
          return;
        end
        if (fields.src != receiving[dest][vc].src) begin
          fail($sformatf("%s: flit from router %0d interleaved into a packet from %0d",
                         where, fields.src, receiving[dest][vc].src));
          return;
        end
        receiving[dest][vc].index++;
        if (tail) begin
          receiving[dest][vc].open = 0;
        end
      end

      // Pattern stream of the power virus
      if (fields.kind == PAYLOAD_PATTERN) begin
        if (fields.index != 0 || fields.seq != 0) begin
          fail($sformatf("%s: pattern flit carries a tag", where));
        end
        if (farthest(fields.src) != dest) begin
          fail($sformatf("%s: pattern flit from router %0d", where, fields.src));
        end
        if (receiving[dest][vc].index > 3 || (tail != (receiving[dest][vc].index == 3))) begin
          fail($sformatf("%s: pattern packet framing wrong at flit %0d", where,
                         receiving[dest][vc].index));
        end
        if (tail) begin
          pattern_packets_done[fields.src][dest]++;
          pattern_outstanding--;
        end
        account_hops(fields.src, dest, head);
        return;
      end

      // Tagged packet
      key = make_key(fields.src, fields.seq);
      if (head) begin
        receiving[dest][vc].key = key;
      end else if (receiving[dest][vc].key != key) begin
        fail($sformatf("%s: flit of packet %0d.%0d inside packet %0d.%0d", where,
                       fields.src, fields.seq, receiving[dest][vc].src,
                       receiving[dest][vc].key & 'hFFFFFF));
        return;
      end
      if (!packets.exists(key)) begin
        fail($sformatf("%s: unknown packet %0d.%0d", where, fields.src, fields.seq));
        receiving[dest][vc].open = 0;
        return;
      end
      if (packets[key].done) begin
        fail($sformatf("%s: packet %0d.%0d delivered twice", where, fields.src, fields.seq));
      end
      if (packets[key].dest != dest) begin
        fail($sformatf("%s: packet %0d.%0d for router %0d delivered here", where,
                       fields.src, fields.seq, packets[key].dest));
      end
      if (fields.index != receiving[dest][vc].index || fields.index != packets[key].received) begin
        fail($sformatf("%s: packet %0d.%0d flit %0d arrived as flit %0d", where,
                       fields.src, fields.seq, fields.index, packets[key].received));
      end
      if (tail != (packets[key].received == packets[key].length - 1)) begin
        fail($sformatf("%s: packet %0d.%0d tail flag %0b on flit %0d of %0d", where,
                       fields.src, fields.seq, tail, packets[key].received,
                       packets[key].length));
        receiving[dest][vc].open = 0;
      end
      if (packets[key].received >= packets[key].sent) begin
        fail($sformatf("%s: packet %0d.%0d flit %0d delivered before it was sent", where,
                       fields.src, fields.seq, packets[key].received));
      end
      if (head) begin
        packets[key].head_received_cycle = cycle;
        packets[key].head_vc             = vc;
      end
      packets[key].received++;
      account_hops(fields.src, dest, head);
      if (tail) begin
        complete(key);
        packets[key].tail_received_cycle = cycle;
      end
    endfunction

    // Checks once the network has drained
    function int undelivered();
      return outstanding + pattern_outstanding;
    endfunction

    function void final_check();
      int lost;
      reference.check_done();
      error_count += reference.errors;
      lost = 0;
      dropped_seen = 0;
      foreach (packets[key]) begin
        if (packets[key].done) begin
          continue;
        end
        if (packets[key].droppable) begin
          dropped_seen++;
        end else begin
          lost++;
          if (lost <= 5) begin
            fail($sformatf("packet %0d.%0d from %0d to %0d (%0d of %0d flits sent, %0d received%s) never completed",
                           packets[key].src, key & 'hFFFFFF, packets[key].src,
                           packets[key].dest, packets[key].sent, packets[key].length,
                           packets[key].received, packets[key].cut ? ", cut" : ""));
          end
        end
      end
      if (lost > 5) begin
        fail($sformatf("%0d packets never completed", lost));
      end
      for (int s = 0; s < 8; s++) begin
        for (int d = 0; d < 8; d++) begin
          if (pattern_packets_done[s][d] != pattern_packets_sent[s][d]) begin
            fail($sformatf("pattern stream %0d to %0d: %0d packets sent, %0d delivered",
                           s, d, pattern_packets_sent[s][d], pattern_packets_done[s][d]));
          end
        end
      end
    endfunction

  endclass

  fabric_board board = new();

endpackage
