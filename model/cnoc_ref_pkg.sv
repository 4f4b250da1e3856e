// ============================================================================
// cnoc_ref_pkg.sv : routing rules and scoreboard reference model
// ============================================================================
//
// Both benches use this package. Functions take plain ints (router numbers
// 0..7, direction codes of cnoc_pkg, DIR_LOCAL for the local port) so that a
// bench can call them on any router, not only on the one it drives.

package cnoc_ref_pkg;

  import cnoc_pkg::*;

  // ==========================================================================
  // Types
  // ==========================================================================

  // One channel beat, as seen at a port
  typedef struct packed {
    logic                  valid;
    logic [1:0]            vc;
    logic                  head;
    logic                  tail;
    logic                  error;
    logic [DEST_WIDTH-1:0] dest;
    logic [DATA_WIDTH-1:0] data;
  } flit_t;

  // Strap inputs of one tile
  typedef struct packed {
    logic [1:0]      node_x;
    logic            node_y;
    logic [3:0][1:0] ring_dir;
  } straps_t;

  // Direction code of the local port, beside the four ring codes
  localparam int DIR_LOCAL = 4;

  // ==========================================================================
  // Coordinates and directions
  // ==========================================================================

  function automatic int router_x(int router);
    return router % 4;
  endfunction

  function automatic int router_y(int router);
    return router / 4;
  endfunction

  function automatic int router_id(int x, int y);
    return 4 * y + x;
  endfunction

  // X distance in the positive direction, 0..3
  function automatic int x_distance(int node_x, int dest);
    return (router_x(dest) - node_x + 4) % 4;
  endfunction

  function automatic bit y_distance(int node_y, int dest);
    return router_y(dest) != node_y;
  endfunction

  function automatic bit is_x_dir(int dir);
    return dir == DIR_XPLUS || dir == DIR_XMINUS;
  endfunction

  function automatic bit is_y_dir(int dir);
    return dir == DIR_YPLUS || dir == DIR_YMINUS;
  endfunction

  function automatic int opposite_dir(int dir);
    case (dir)
      DIR_XPLUS:  return DIR_XMINUS;
      DIR_XMINUS: return DIR_XPLUS;
      DIR_YPLUS:  return DIR_YMINUS;
      DIR_YMINUS: return DIR_YPLUS;
      default:    return DIR_LOCAL;
    endcase
  endfunction

  // Router reached from router over one hop in direction dir
  function automatic int neighbour(int router, int dir);
    int x;
    int y;
    x = router_x(router);
    y = router_y(router);
    case (dir)
      DIR_XPLUS:  x = (x + 1) % 4;
      DIR_XMINUS: x = (x + 3) % 4;
      DIR_YPLUS:  y = 1 - y;
      DIR_YMINUS: y = 1 - y;
      default:    ;
    endcase
    return router_id(x, y);
  endfunction

  function automatic int min_hops(int source, int dest);
    int dx;
    dx = x_distance(router_x(source), dest);
    return (dx == 3 ? 1 : dx) + int'(y_distance(router_y(source), dest));
  endfunction

  // Destination of the power virus for a source router
  function automatic int farthest(int router);
    return router_id((router_x(router) + 2) % 4, 1 - router_y(router));
  endfunction

  // Physical port (0..3 ring, 4 local) playing a direction, and back
  function automatic int port_of_dir(straps_t straps, int dir);
    if (dir == DIR_LOCAL) begin
      return PORT_LOCAL;
    end
    for (int port = 0; port < 4; port++) begin
      if (int'(straps.ring_dir[port]) == dir) begin
        return port;
      end
    end
    return -1;
  endfunction

  function automatic int dir_of_port(straps_t straps, int port);
    if (port == PORT_LOCAL) begin
      return DIR_LOCAL;
    end
    return int'(straps.ring_dir[port]);
  endfunction

  function automatic int node_of(straps_t straps);
    return router_id(int'(straps.node_x), int'(straps.node_y));
  endfunction

  // ==========================================================================
  // Routing rules
  // ==========================================================================

  // Productive outputs, one bit per direction code (bit 4 local)
  function automatic logic [4:0] productive_dirs(int node_x, int node_y, int dest);
    logic [4:0] dirs;
    int         dx;
    dirs = '0;
    dx   = x_distance(node_x, dest);
    if (dx == 0 && !y_distance(node_y, dest)) begin
      dirs[DIR_LOCAL] = 1'b1;
      return dirs;
    end
    dirs[DIR_XPLUS]  = (dx == 1 || dx == 2);
    dirs[DIR_XMINUS] = (dx == 3 || dx == 2);
    dirs[DIR_YPLUS]  = y_distance(node_y, dest);
    dirs[DIR_YMINUS] = y_distance(node_y, dest);
    return dirs;
  endfunction

  // X tie at dx = 2: X+ on an even node, X- on an odd one
  function automatic int x_tie_dir(int node_x);
    return (node_x % 2 == 0) ? DIR_XPLUS : DIR_XMINUS;
  endfunction

  // Escape (dimension-order) outputs; both Y ports are legal for a Y hop
  function automatic logic [4:0] escape_dirs(int node_x, int node_y, int dest);
    logic [4:0] dirs;
    int         dx;
    dirs = '0;
    dx   = x_distance(node_x, dest);
    case (dx)
      1: dirs[DIR_XPLUS]  = 1'b1;
      3: dirs[DIR_XMINUS] = 1'b1;
      2: dirs[x_tie_dir(node_x)] = 1'b1;
      default: begin
        if (y_distance(node_y, dest)) begin
          dirs[DIR_YPLUS]  = 1'b1;
          dirs[DIR_YMINUS] = 1'b1;
        end else begin
          dirs[DIR_LOCAL] = 1'b1;
        end
      end
    endcase
    return dirs;
  endfunction

  // The dateline lies between x = 3 and x = 0
  function automatic bit crosses_dateline(int node_x, int dir);
    return (node_x == 3 && dir == DIR_XPLUS) || (node_x == 0 && dir == DIR_XMINUS);
  endfunction

  // Escape class: 1 only for a packet that arrived on VC 1 from a ring port
  function automatic int escape_class(bit from_local, int in_vc);
    return (!from_local && in_vc == 1) ? 1 : 0;
  endfunction

  // Escape VC requested on an output; Y hops and ejection keep the class
  function automatic int escape_vc(int esc_class, int node_x, int dir);
    return (esc_class == 1 || crosses_dateline(node_x, dir)) ? 1 : 0;
  endfunction

  // Only local injections and packets on VC 2 may request VC 2
  function automatic bit may_adapt(bit from_local, int in_vc);
    return from_local || in_vc == 2;
  endfunction

  // Reference route computation of one head. free_adaptive has one bit per
  // direction code (bit 4 local): VC 2 of that output is free. cost is the
  // folded figure per ring direction. y_pick is the Y tie toggle (0 picks
  // Y+). fallback is set after a lost allocation. Returns the direction.
  function automatic int route_request(
    input  int         node_x,
    input  int         node_y,
    input  int         dest,
    input  bit         from_local,
    input  int         in_vc,
    input  logic [4:0] free_adaptive,
    input  int         cost [4],
    input  bit         y_pick,
    input  bit         fallback,
    output int         out_vc
  );
    logic [4:0] candidates;
    logic [4:0] escape;
    int         esc_class;
    int         best_dir;
    int         best_cost;

    esc_class = escape_class(from_local, in_vc);
    escape    = escape_dirs(node_x, node_y, dest);

    // Ejection; an escape arrival never requests VC 2, not even here
    if (escape[DIR_LOCAL]) begin
      out_vc = (may_adapt(from_local, in_vc) && free_adaptive[DIR_LOCAL] && !fallback)
               ? 2 : esc_class;
      return DIR_LOCAL;
    end

    // Adaptive choice
    candidates = productive_dirs(node_x, node_y, dest) & free_adaptive;
    if (may_adapt(from_local, in_vc) && !fallback && candidates != '0) begin
      best_dir  = -1;
      best_cost = 99;
      for (int dir = 0; dir < 4; dir++) begin
        if (candidates[dir] && cost[dir] < best_cost) begin
          best_cost = cost[dir];
        end
      end
      if (candidates[DIR_XPLUS] && candidates[DIR_XMINUS]
          && cost[DIR_XPLUS] == best_cost && cost[DIR_XMINUS] == best_cost) begin
        best_dir = x_tie_dir(node_x);
      end else if (candidates[DIR_XPLUS] && cost[DIR_XPLUS] == best_cost) begin
        best_dir = DIR_XPLUS;
      end else if (candidates[DIR_XMINUS] && cost[DIR_XMINUS] == best_cost) begin
        best_dir = DIR_XMINUS;
      end else if (candidates[DIR_YPLUS] && candidates[DIR_YMINUS]
                   && cost[DIR_YPLUS] == best_cost && cost[DIR_YMINUS] == best_cost) begin
        best_dir = y_pick ? DIR_YMINUS : DIR_YPLUS;
      end else if (candidates[DIR_YPLUS] && cost[DIR_YPLUS] == best_cost) begin
        best_dir = DIR_YPLUS;
      end else begin
        best_dir = DIR_YMINUS;
      end
      out_vc = 2;
      return best_dir;
    end

    // Escape request
    if (escape[DIR_YPLUS]) begin
      best_dir = y_pick ? DIR_YMINUS : DIR_YPLUS;
    end else begin
      best_dir = escape[DIR_XPLUS] ? DIR_XPLUS : DIR_XMINUS;
    end
    out_vc = escape_vc(esc_class, node_x, best_dir);
    return best_dir;
  endfunction

  // Whether a flit can arrive at a tile on a port and VC, for a destination.
  // Escape traffic only arrives along a dimension-order route of the router
  // before, on VC 1 exactly when that hop or an earlier X hop crossed the
  // dateline.
  function automatic bit legal_arrival(straps_t straps, int port, int vc, int dest);
    int role;
    int travel;
    int previous;
    int node;
    node = node_of(straps);
    if (vc == 3) begin
      return 1'b0;
    end
    if (port == PORT_LOCAL) begin
      return 1'b1;
    end
    role     = dir_of_port(straps, port);
    travel   = opposite_dir(role);
    previous = neighbour(node, role);
    if (!productive_dirs(router_x(previous), router_y(previous), dest)[travel]) begin
      return 1'b0;
    end
    if (vc == 2) begin
      return 1'b1;
    end
    if (!escape_dirs(router_x(previous), router_y(previous), dest)[travel]) begin
      return 1'b0;
    end
    if (is_x_dir(travel)) begin
      return (vc == 1) == crosses_dateline(router_x(previous), travel);
    end
    return vc == 0 || int'(straps.node_x) == 0 || int'(straps.node_x) == 3;
  endfunction

  // Whether a tile may send a flit that arrived on (in_port, in_vc) for dest
  // out on (out_port, out_vc)
  function automatic bit legal_route(
    input  straps_t straps,
    input  int      in_port,
    input  int      in_vc,
    input  int      dest,
    input  int      out_port,
    input  int      out_vc,
    output string   reason
  );
    bit         from_local;
    int         node_x;
    int         node_y;
    int         out_dir;
    int         esc_class;
    logic [4:0] productive;
    logic [4:0] escape;

    from_local = (in_port == PORT_LOCAL);
    node_x     = int'(straps.node_x);
    node_y     = int'(straps.node_y);
    out_dir    = dir_of_port(straps, out_port);
    esc_class  = escape_class(from_local, in_vc);
    productive = productive_dirs(node_x, node_y, dest);
    escape     = escape_dirs(node_x, node_y, dest);
    reason     = "";

    if (out_vc == 3) begin
      reason = "VC 3";
      return 1'b0;
    end
    if (!productive[out_dir]) begin
      reason = $sformatf("output direction %0d is not productive for router %0d", out_dir, dest);
      return 1'b0;
    end
    if (out_dir == DIR_LOCAL && out_vc != 2 && out_vc != esc_class) begin
      reason = $sformatf("ejected on VC %0d, class %0d", out_vc, esc_class);
      return 1'b0;
    end
    if (out_vc == 2) begin
      if (!may_adapt(from_local, in_vc)) begin
        reason = $sformatf("escape arrival on VC %0d took VC 2", in_vc);
        return 1'b0;
      end
      return 1'b1;
    end
    if (out_dir == DIR_LOCAL) begin
      return 1'b1;
    end
    if (!escape[out_dir]) begin
      reason = $sformatf("escape VC on direction %0d, not the dimension-order output", out_dir);
      return 1'b0;
    end
    if (out_vc != escape_vc(esc_class, node_x, out_dir)) begin
      reason = $sformatf("escape VC %0d, expected %0d (class %0d, dateline %0d)", out_vc,
                         escape_vc(esc_class, node_x, out_dir), esc_class,
                         crosses_dateline(node_x, out_dir));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Packet
  // ==========================================================================

  // A sender fills data as it sends each flit, so that its data may depend on
  // the flit sent before it on the channel. may_be_cut marks a packet that can
  // arrive as a prefix closed by an inserted error tail, or not at all.
  class cnoc_packet;
    int unsigned           id;
    int                    source;
    int                    source_vc;
    int                    dest;
    int                    length;
    bit                    error;
    bit                    may_be_cut;
    logic [DATA_WIDTH-1:0] data [$];
    longint                sent_cycle;
    int                    out_channel;
    int                    out_vc;
    longint                head_cycle;
    longint                tail_cycle;

    function new(int unsigned packet_id, int packet_source, int packet_vc, int packet_dest,
                 int packet_length);
      id               = packet_id;
      source           = packet_source;
      source_vc        = packet_vc;
      dest             = packet_dest;
      length           = packet_length;
      error            = 1'b0;
      may_be_cut       = 1'b0;
      sent_cycle       = -1;
      out_channel      = -1;
      out_vc           = -1;
      head_cycle       = -1;
      tail_cycle       = -1;
    endfunction

    function string describe();
      return $sformatf("packet %0d (source %0d VC %0d, dest %0d, %0d flits)", id, source,
                       source_vc, dest, length);
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // A packet in transit on one channel and VC, with every expected packet
  // that the flits so far still match
  class cnoc_progress;
    cnoc_packet candidates [$];
    int         index;
    longint     head_cycle;
  endclass

  // Usage: add() each packet when its head is sent, observe() every valid
  // flit at every output channel, check_done() at the end. Channels are the
  // bench's own numbers (output port of a tile, or destination router of the
  // fabric). A bench may extend accept() to add its own rules per flit.
  class cnoc_scoreboard;
    cnoc_packet   pending [$];
    cnoc_progress progress [int];
    int           errors;
    int           printed_limit;
    int           delivered_packets;
    longint       delivered_flits;
    int           latency_bound;
    longint       latency_max;
    longint       latency_min;
    bit           verbose;

    function new();
      errors            = 0;
      printed_limit     = 20;
      delivered_packets = 0;
      delivered_flits   = 0;
      latency_bound     = 0;
      latency_max       = 0;
      latency_min       = 0;
      verbose           = 1'b0;
    endfunction

    function void error(string message);
      errors++;
      if (errors <= printed_limit) begin
        $display("ERROR scoreboard: %s", message);
      end
    endfunction

    // Per-flit rule of the bench; return 0 with a reason to reject a packet
    virtual function bit accept(cnoc_packet packet, int channel, flit_t flit, int index,
                                output string reason);
      reason = "";
      return 1'b1;
    endfunction

    function void add(cnoc_packet packet);
      pending.push_back(packet);
    endfunction

    function int outstanding();
      return pending.size();
    endfunction

    function int in_transit();
      return progress.num();
    endfunction

    // Forget every expected packet and every packet in transit (reset)
    function void flush();
      pending.delete();
      progress.delete();
    endfunction

    // Forget the expected packets for a destination; returns how many
    function int forget_dest(int dest);
      int count;
      count = 0;
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].dest == dest) begin
          pending.delete(i);
          count++;
        end
      end
      return count;
    endfunction

    // Forget a packet in transit on one channel and VC
    function void abandon(int channel, int vc);
      int key;
      key = channel * 4 + vc;
      if (progress.exists(key)) begin
        progress.delete(key);
      end
    endfunction

    local function bit data_matches(cnoc_packet packet, int index, flit_t flit);
      if (index >= packet.data.size()) begin
        return 1'b0;
      end
      return packet.data[index] === flit.data;
    endfunction

    local function bit is_close(cnoc_packet packet, int index, flit_t flit);
      return packet.may_be_cut && index >= 1 && index < packet.length && !flit.head
             && flit.tail && flit.error && flit.data === '0;
    endfunction

    // Whether a flit can be flit number index of a packet
    local function bit flit_matches(cnoc_packet packet, int channel, int index, flit_t flit,
                                    output string reason);
      reason = "";
      if (int'(flit.dest) != packet.dest) begin
        reason = $sformatf("dest %0d, expected %0d", flit.dest, packet.dest);
        return 1'b0;
      end
      if (is_close(packet, index, flit)) begin
        return accept(packet, channel, flit, index, reason);
      end
      if (index >= packet.length) begin
        reason = "more flits than the packet has";
        return 1'b0;
      end
      if (flit.head != (index == 0)) begin
        reason = $sformatf("head bit %0d on flit %0d", flit.head, index);
        return 1'b0;
      end
      if (flit.tail != (index == packet.length - 1)) begin
        reason = $sformatf("tail bit %0d on flit %0d of %0d", flit.tail, index, packet.length);
        return 1'b0;
      end
      if (flit.error != (flit.tail && packet.error)) begin
        reason = $sformatf("error bit %0d on flit %0d", flit.error, index);
        return 1'b0;
      end
      if (!data_matches(packet, index, flit)) begin
        reason = $sformatf("data %h on flit %0d", flit.data, index);
        return 1'b0;
      end
      return accept(packet, channel, flit, index, reason);
    endfunction

    // One valid flit seen on a channel in a cycle
    function void observe(int channel, flit_t flit, longint cycle);
      int           key;
      cnoc_progress state;
      cnoc_progress kept;
      string        reason;
      string        first_reason;
      cnoc_packet   chosen;
      int           chosen_at;

      key = channel * 4 + int'(flit.vc);
      delivered_flits++;

      // Head opens a transfer
      if (flit.head) begin
        if (progress.exists(key)) begin
          error($sformatf("channel %0d VC %0d: head in cycle %0d while a packet is in transit",
                          channel, flit.vc, cycle));
          progress.delete(key);
        end
        state            = new();
        state.index      = 0;
        state.head_cycle = cycle;
        foreach (pending[i]) begin
          state.candidates.push_back(pending[i]);
        end
        progress[key] = state;
      end else if (!progress.exists(key)) begin
        error($sformatf("channel %0d VC %0d: flit without head in cycle %0d (dest %0d)", channel,
                        flit.vc, cycle, flit.dest));
        return;
      end

      // Keep only the packets that this flit still matches
      state        = progress[key];
      kept         = new();
      kept.index   = state.index;
      kept.head_cycle = state.head_cycle;
      first_reason = "";
      foreach (state.candidates[i]) begin
        if (flit_matches(state.candidates[i], channel, state.index, flit, reason)) begin
          kept.candidates.push_back(state.candidates[i]);
        end else if (first_reason == "") begin
          first_reason = reason;
        end
      end
      if (kept.candidates.size() == 0) begin
        // Each format is a plain literal, because Verilator prints a
        // concatenated format string as a number
        error({$sformatf("channel %0d VC %0d: flit %0d in cycle %0d ", channel, flit.vc,
                         state.index, cycle),
               $sformatf("(dest %0d, head %0d, tail %0d) matches no expected packet%s",
                         flit.dest, flit.head, flit.tail,
                         first_reason == "" ? "" : {": ", first_reason})});
        progress.delete(key);
        return;
      end
      kept.index++;
      progress[key] = kept;
      if (!flit.tail) begin
        return;
      end

      // Tail: the oldest matching packet still expected is delivered
      progress.delete(key);
      chosen    = null;
      chosen_at = -1;
      foreach (pending[i]) begin
        foreach (kept.candidates[j]) begin
          if (chosen == null && pending[i] == kept.candidates[j]) begin
            chosen    = pending[i];
            chosen_at = i;
          end
        end
      end
      if (chosen == null) begin
        error($sformatf("channel %0d VC %0d: packet ending in cycle %0d was already delivered",
                        channel, flit.vc, cycle));
        return;
      end
      pending.delete(chosen_at);
      chosen.out_channel = channel;
      chosen.out_vc      = int'(flit.vc);
      chosen.head_cycle  = kept.head_cycle;
      chosen.tail_cycle  = cycle;
      delivered_packets++;
      if (chosen.sent_cycle >= 0) begin
        if (delivered_packets == 1 || kept.head_cycle - chosen.sent_cycle > latency_max) begin
          latency_max = kept.head_cycle - chosen.sent_cycle;
        end
        if (delivered_packets == 1 || kept.head_cycle - chosen.sent_cycle < latency_min) begin
          latency_min = kept.head_cycle - chosen.sent_cycle;
        end
        if (latency_bound > 0 && kept.head_cycle - chosen.sent_cycle > latency_bound) begin
          error($sformatf("%s: head latency %0d cycles, bound %0d", chosen.describe(),
                          kept.head_cycle - chosen.sent_cycle, latency_bound));
        end
      end
      if (verbose) begin
        $display("scoreboard: %s delivered on channel %0d VC %0d, cycles %0d to %0d",
                 chosen.describe(), channel, flit.vc, kept.head_cycle, cycle);
      end
    endfunction

    // End of a run: every expected packet must have arrived
    function void check_done();
      int missing;
      missing = 0;
      foreach (pending[i]) begin
        if (!pending[i].may_be_cut) begin
          missing++;
          if (missing <= 5) begin
            error($sformatf("%s never delivered", pending[i].describe()));
          end
        end
      end
      if (missing > 5) begin
        error($sformatf("%0d packets never delivered in all", missing));
      end
      if (progress.num() != 0) begin
        error($sformatf("%0d packets stopped in transit", progress.num()));
      end
    endfunction
  endclass

endpackage
