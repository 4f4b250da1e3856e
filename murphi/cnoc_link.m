-- ============================================================================
-- cnoc_link.m : link protocol message model of one X ring
-- ============================================================================

-- The model holds the four routers of one X ring (y = 0), the dateline
-- between x = 3 and x = 0, and the local port of router RESET_NODE with its
-- wires, its local-port unit and a cluster that can reset alone. The other
-- clusters inject straight into their router and take every flit they are
-- sent. Left out, to hold each run under five minutes: the Y rings (a Y hop
-- is the last hop and closes no cycle), the fabric reset, congestion figures
-- (the adaptive output is a free choice), link latency on ring links (a flit
-- and a credit land in the next router in the move that sends them), more
-- than WIRE items in flight on each local wire (the sender waits instead),
-- one-hop packets and a second packet per cluster in the ring check, and
-- ring traffic other than one packet each way between RESET_NODE and PARTNER
-- in the port check.

const
  NODES       : 4;
  DEPTH       : 2;
  WIRE        : 3;

  -- Configuration, rewritten by make: PORT_MODEL false checks the ring with
  -- four ideal clusters, true adds the local port of RESET_NODE and limits
  -- the ring traffic to the cluster PARTNER.
  PORT_MODEL  : false;
  RESET_NODE  : 1;
  PARTNER     : 3;
  BUDGET      : 1;
  RESETS      : 1;

  -- R2_CASE true runs the traffic of design review item R2. Every X tie
  -- goes X+ and every adaptive VC counts as busy, so only escape VCs carry
  -- packets and the dateline alone breaks the ring cycle. CLASS_CHECK false
  -- leaves a dateline fault to show as a deadlock.
  R2_CASE     : false;
  CLASS_CHECK : true;

  XPLUS       : 0;
  XMINUS      : 1;
  LOCAL       : 2;

  -- Fault switch, rewritten by make for the failing runs
  --   1  no escape fallback: an adaptive head waits for VC 2
  --   2  local injection on VC 1 stays on escape VC 1
  --   3  free rule ignores the credit count
  --   4  no reclaim of advertised credits when cluster ready falls
  --   5  cluster ready pulse shorter than the stale window
  --   6  a flit dropped after ready rises keeps its credit
  --   7  escape VC stays at the class VC across the dateline
  FAULT       : 0;

-- ============================================================================
-- Types
-- ============================================================================

type
  node_t  : 0..NODES-1;
  vc_t    : 0..2;
  slot_t  : 0..DEPTH-1;
  count_t : 0..DEPTH;
  port_t  : 0..2;
  index_t : 0..NODES*9-1;
  nvc_t   : 0..NODES*3-1;
  wire_t  : 0..WIRE-1;

  flit_t : record
    head  : boolean;
    tail  : boolean;
    error_flag : boolean;
    src   : node_t;
    dest  : node_t;
  end;

  -- Write side framing and read side allocation of one input VC
  invc_t : record
    entry     : array [slot_t] of flit_t;
    count     : count_t;
    open      : boolean;
    open_src  : node_t;
    open_dest : node_t;
    active    : boolean;
    out_port  : port_t;
    out_vc    : vc_t;
    escape    : boolean;
  end;

  outvc_t : record
    held   : boolean;
    credit : count_t;
  end;

  -- Receive side framing at a cluster
  sink_t : record
    open : boolean;
    src  : node_t;
  end;

  item_kind_t : enum { FLIT, CREDIT, READY };

  item_t : record
    kind    : item_kind_t;
    vc      : vc_t;
    flit    : flit_t;
    credits : array [vc_t] of boolean;
    level   : boolean;
  end;

  wire_fifo_t : record
    item  : array [wire_t] of item_t;
    count : 0..WIRE;
  end;

  reset_cluster_t : record
    up          : boolean;
    resets_left : 0..RESETS;
    credit      : array [vc_t] of count_t;
    advertise   : array [vc_t] of count_t;
    receive     : array [vc_t] of invc_t;
    sink        : array [vc_t] of sink_t;
  end;

  unit_t : record
    ready         : boolean;
    tile_credits  : array [vc_t] of count_t;
    advertised    : array [vc_t] of count_t;
    open          : array [vc_t] of boolean;
    open_dest     : array [vc_t] of node_t;
    close_pending : array [vc_t] of boolean;
    tile_held     : array [vc_t] of count_t;
    swallow       : array [vc_t] of count_t;
    dropping      : array [vc_t] of boolean;
    midpacket     : array [vc_t] of boolean;
  end;

var
  inbuf      : array [index_t] of invc_t;
  outvc      : array [index_t] of outvc_t;
  sent       : array [node_t] of 0..BUDGET;
  sending    : array [nvc_t] of boolean;
  send_dest  : array [nvc_t] of node_t;
  sink       : array [nvc_t] of sink_t;
  terminated : array [node_t] of 0..BUDGET;
  rcluster   : reset_cluster_t;
  unit       : unit_t;
  upwire     : wire_fifo_t;
  downwire   : wire_fifo_t;

-- ============================================================================
-- Buffers and wires
-- ============================================================================

function id(node : node_t; port : port_t; vc : vc_t) : index_t;
begin
  return (node * 3 + port) * 3 + vc;
end;

function nvc(node : node_t; vc : vc_t) : nvc_t;
begin
  return node * 3 + vc;
end;

procedure fifo_push(var buffer : invc_t; flit : flit_t);
begin
  if buffer.count = DEPTH then
    error "buffer overflow";
  endif;
  buffer.entry[buffer.count] := flit;
  buffer.count := buffer.count + 1;
end;

procedure fifo_pop(var buffer : invc_t);
begin
  for i : slot_t do
    if i + 1 < buffer.count then
      buffer.entry[i] := buffer.entry[i + 1];
    endif;
  endfor;
  buffer.count := buffer.count - 1;
  undefine buffer.entry[buffer.count];
end;

procedure fifo_clear(var buffer : invc_t);
begin
  undefine buffer.entry;
  buffer.count := 0;
end;

procedure wire_push(var wire : wire_fifo_t; item : item_t);
begin
  assert wire.count < WIRE "wire model full";
  wire.item[wire.count] := item;
  wire.count := wire.count + 1;
end;

procedure wire_pop(var wire : wire_fifo_t);
begin
  for i : wire_t do
    if i + 1 < wire.count then
      wire.item[i] := wire.item[i + 1];
    endif;
  endfor;
  wire.count := wire.count - 1;
  undefine wire.item[wire.count];
end;

procedure credit_add(var credit : count_t);
begin
  if credit = DEPTH then
    error "credit count above FIFO depth";
  endif;
  credit := credit + 1;
end;

procedure credit_take(var credit : count_t);
begin
  if credit = 0 then
    error "flit sent without a credit";
  endif;
  credit := credit - 1;
end;

-- Framing check on every buffer write
procedure invc_write(var invc : invc_t; flit : flit_t);
begin
  if flit.head then
    if invc.open then
      error "head inside an open packet";
    endif;
    if !flit.tail then
      invc.open := true;
      invc.open_src := flit.src;
      invc.open_dest := flit.dest;
    endif;
  else
    if !invc.open then
      error "flit without a head";
    endif;
    if flit.dest != invc.open_dest | (!flit.error_flag & flit.src != invc.open_src) then
      error "flit of another packet";
    endif;
    if flit.tail then
      invc.open := false;
      undefine invc.open_src;
      undefine invc.open_dest;
    endif;
  endif;
  fifo_push(invc, flit);
end;

-- Delivery check at a cluster
procedure sink_take(var entry : sink_t; node : node_t; flit : flit_t);
begin
  if flit.dest != node then
    error "flit delivered to the wrong cluster";
  endif;
  if flit.head then
    if entry.open then
      error "head delivered inside an open packet";
    endif;
    entry.open := true;
    entry.src := flit.src;
  else
    if !entry.open then
      error "flit delivered without a head";
    endif;
    if !flit.error_flag & flit.src != entry.src then
      error "tail delivered from another packet";
    endif;
    entry.open := false;
    undefine entry.src;
    terminated[flit.src] := terminated[flit.src] + 1;
  endif;
end;

-- ============================================================================
-- Routing and allocation
-- ============================================================================

function neighbour(node : node_t; port : port_t) : node_t;
begin
  if port = XPLUS then
    return (node + 1) % NODES;
  else
    return (node + NODES - 1) % NODES;
  endif;
end;

function upstream(node : node_t; port : port_t) : node_t;
begin
  if port = XPLUS then
    return (node + NODES - 1) % NODES;
  else
    return (node + 1) % NODES;
  endif;
end;

function distance(node : node_t; dest : node_t) : 0..NODES-1;
begin
  return (dest + NODES - node) % NODES;
end;

function productive(node : node_t; dest : node_t; port : port_t) : boolean;
var dx : 0..NODES-1;
begin
  dx := distance(node, dest);
  if port = XPLUS then
    return dx = 1 | dx = 2;
  elsif port = XMINUS then
    return dx = 3 | dx = 2;
  else
    return dx = 0;
  endif;
end;

function escape_port(node : node_t; dest : node_t) : port_t;
var dx : 0..NODES-1;
begin
  dx := distance(node, dest);
  if dx = 0 then
    return LOCAL;
  elsif dx = 1 then
    return XPLUS;
  elsif dx = 3 then
    return XMINUS;
  elsif node % 2 = 0 | R2_CASE then
    return XPLUS;
  else
    return XMINUS;
  endif;
end;

function escape_class(in_port : port_t; in_vc : vc_t) : vc_t;
begin
  if in_port = LOCAL then
    if FAULT = 2 & in_vc = 1 then
      return 1;
    endif;
    return 0;
  elsif in_vc = 1 then
    return 1;
  else
    return 0;
  endif;
end;

function escape_vc(node : node_t; port : port_t; class : vc_t) : vc_t;
begin
  if class = 1 then
    return 1;
  elsif FAULT = 7 then
    return 0;
  elsif port = XPLUS & node = NODES - 1 then
    return 1;
  elsif port = XMINUS & node = 0 then
    return 1;
  else
    return 0;
  endif;
end;

-- A flit on escape VC 1 must have crossed the dateline, and an escape hop
-- across it must be on VC 1. X moves of a minimal route all go one way, so
-- the dateline lies behind the next node when that node is below the source
-- going X+, or above it going X-.
procedure dateline_check(node : node_t; port : port_t; vc : vc_t; src : node_t);
var next : node_t;
begin
  next := neighbour(node, port);
  if vc = 1 & ((port = XPLUS & next >= src) | (port = XMINUS & next <= src)) then
    error "escape VC 1 before the dateline";
  endif;
  if vc = 0 & ((port = XPLUS & node = NODES - 1) | (port = XMINUS & node = 0)) then
    error "dateline crossed on escape VC 0";
  endif;
end;

-- Escape VCs, and a head that lost its adaptive VC, never ask for VC 2
function may_adapt(node : node_t; in_port : port_t; in_vc : vc_t) : boolean;
begin
  if FAULT = 2 & in_port = LOCAL & in_vc = 1 then
    return false;
  endif;
  return (in_port = LOCAL | in_vc = 2) & !inbuf[id(node, in_port, in_vc)].escape;
end;

function ideal(node : node_t) : boolean;
begin
  return node != RESET_NODE | !PORT_MODEL;
end;

function ideal_sink(node : node_t; port : port_t) : boolean;
begin
  return port = LOCAL & ideal(node);
end;

function budget(node : node_t) : 0..BUDGET;
begin
  if !PORT_MODEL | node = RESET_NODE | node = PARTNER then
    return BUDGET;
  else
    return 0;
  endif;
end;

function vc_free(node : node_t; port : port_t; vc : vc_t) : boolean;
begin
  if R2_CASE & port != LOCAL & vc = 2 then
    return false;
  elsif ideal_sink(node, port) then
    return !outvc[id(node, port, vc)].held;
  elsif FAULT = 3 then
    return !outvc[id(node, port, vc)].held;
  else
    return !outvc[id(node, port, vc)].held & outvc[id(node, port, vc)].credit >= 1;
  endif;
end;

procedure allocate(node : node_t; in_port : port_t; in_vc : vc_t; port : port_t; vc : vc_t);
begin
  alias invc : inbuf[id(node, in_port, in_vc)] do
    if outvc[id(node, port, vc)].held then
      error "output VC allocated twice";
    endif;
    outvc[id(node, port, vc)].held := true;
    invc.active := true;
    invc.out_port := port;
    invc.out_vc := vc;
    invc.escape := false;
  endalias;
end;

function front_head(node : node_t; port : port_t; vc : vc_t) : boolean;
begin
  alias invc : inbuf[id(node, port, vc)] do
    return invc.count > 0 & !invc.active & invc.entry[0].head;
  endalias;
end;

-- A head loses its adaptive request when no productive VC 2 is free, or
-- when another head of the same router can take the VC it wants
function may_lose(node : node_t; ip : port_t; iv : vc_t) : boolean;
var dest : node_t;
begin
  dest := inbuf[id(node, ip, iv)].entry[0].dest;
  if dest = node then
    return !ideal(node);
  endif;
  if !exists op : port_t do productive(node, dest, op) & vc_free(node, op, 2) endexists then
    return true;
  endif;
  return exists op : port_t do
    productive(node, dest, op) & vc_free(node, op, 2)
    & exists p2 : port_t do
        exists v2 : vc_t do
          (p2 != ip | v2 != iv)
          & front_head(node, p2, v2)
          & may_adapt(node, p2, v2)
          & productive(node, inbuf[id(node, p2, v2)].entry[0].dest, op)
        endexists
      endexists
  endexists;
end;

-- ============================================================================
-- Local-port unit
-- ============================================================================

function partner_up() : boolean;
begin
  return unit.ready & !exists v : vc_t do unit.close_pending[v] endexists;
end;

-- Flit from the tile toward the reset cluster
procedure unit_egress(vc : vc_t; flit : flit_t);
var forward : boolean;
    item    : item_t;
begin
  unit.tile_held[vc] := unit.tile_held[vc] - 1;
  forward := unit.ready & !unit.dropping[vc];

  if flit.head then
    unit.midpacket[vc] := !flit.tail;
  elsif flit.tail then
    unit.midpacket[vc] := false;
  endif;
  if !unit.ready then
    unit.dropping[vc] := unit.midpacket[vc];
  else
    unit.dropping[vc] := unit.dropping[vc] & unit.midpacket[vc];
  endif;

  if forward then
    item.kind := FLIT;
    item.vc := vc;
    item.flit := flit;
    undefine item.level;
    undefine item.credits;
    wire_push(downwire, item);
  else
    if flit.tail then
      terminated[flit.src] := terminated[flit.src] + 1;
    endif;
    if !(unit.ready & FAULT = 6) then
      credit_add(outvc[id(RESET_NODE, LOCAL, vc)].credit);
      unit.tile_held[vc] := unit.tile_held[vc] + 1;
    endif;
  endif;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for n : node_t do
    for p : port_t do
      for v : vc_t do
        alias invc : inbuf[id(n, p, v)] do
          fifo_clear(invc);
          invc.open := false;
          undefine invc.open_src;
          undefine invc.open_dest;
          invc.active := false;
          undefine invc.out_port;
          undefine invc.out_vc;
          invc.escape := false;
        endalias;
        outvc[id(n, p, v)].held := false;
        if p = LOCAL then
          outvc[id(n, p, v)].credit := 0;
        else
          outvc[id(n, p, v)].credit := DEPTH;
        endif;
      endfor;
    endfor;
    sent[n] := 0;
    for v : vc_t do
      sending[nvc(n, v)] := false;
      undefine send_dest[nvc(n, v)];
      sink[nvc(n, v)].open := false;
      undefine sink[nvc(n, v)].src;
    endfor;
    terminated[n] := 0;
  endfor;

  rcluster.up := true;
  rcluster.resets_left := RESETS;
  for v : vc_t do
    rcluster.credit[v] := 0;
    rcluster.advertise[v] := DEPTH;
    fifo_clear(rcluster.receive[v]);
    rcluster.sink[v].open := false;
    undefine rcluster.sink[v].src;

    unit.tile_credits[v] := DEPTH;
    unit.advertised[v] := 0;
    unit.open[v] := false;
    undefine unit.open_dest[v];
    unit.close_pending[v] := false;
    unit.tile_held[v] := 0;
    unit.swallow[v] := 0;
    unit.dropping[v] := false;
    unit.midpacket[v] := false;
  endfor;
  unit.ready := true;

  undefine upwire.item;
  upwire.count := 0;
  undefine downwire.item;
  downwire.count := 0;
end;

-- ============================================================================
-- Ideal clusters
-- ============================================================================

-- With one packet per cluster every local VC is routed and buffered alike,
-- so only VC 2 is offered. Fault 2 makes VC 1 differ, and then every cluster
-- injects on VC 1.
function inject_vc(vc : vc_t) : boolean;
begin
  if BUDGET > 1 then
    return true;
  elsif FAULT = 2 then
    return vc = 1;
  else
    return vc = 2;
  endif;
end;

-- The ring check sends every packet two hops, the X tie that can take either
-- direction and can cross the dateline. The port check sends one packet each
-- way between RESET_NODE and PARTNER. Both limits hold a run under five
-- minutes.
function inject_dest(node : node_t; dest : node_t) : boolean;
begin
  if PORT_MODEL then
    return (node = RESET_NODE & dest = PARTNER) | (node = PARTNER & dest = RESET_NODE);
  else
    return distance(node, dest) = 2;
  endif;
end;

ruleset n : node_t; v : vc_t; d : node_t do
  rule "inject head"
    ideal(n) & inject_vc(v) & inject_dest(n, d)
    & sent[n] < budget(n) & !sending[nvc(n, v)]
    & inbuf[id(n, LOCAL, v)].count < DEPTH
  ==>
  var flit : flit_t;
  begin
    flit.head := true;
    flit.tail := false;
    flit.error_flag := false;
    flit.src := n;
    flit.dest := d;
    invc_write(inbuf[id(n, LOCAL, v)], flit);
    sent[n] := sent[n] + 1;

    -- With one packet per cluster and two entries the local VC is empty
    -- here and private to the packet, so the tail is written in the same move.
    if BUDGET = 1 & DEPTH >= 2 then
      flit.head := false;
      flit.tail := true;
      invc_write(inbuf[id(n, LOCAL, v)], flit);
    else
      sending[nvc(n, v)] := true;
      send_dest[nvc(n, v)] := d;
    endif;
  end;
endruleset;

ruleset n : node_t; v : vc_t do
  rule "inject tail"
    ideal(n) & sending[nvc(n, v)]
    & inbuf[id(n, LOCAL, v)].count < DEPTH
  ==>
  var flit : flit_t;
  begin
    flit.head := false;
    flit.tail := true;
    flit.error_flag := false;
    flit.src := n;
    flit.dest := send_dest[nvc(n, v)];
    invc_write(inbuf[id(n, LOCAL, v)], flit);
    sending[nvc(n, v)] := false;
    undefine send_dest[nvc(n, v)];
  end;
endruleset;

-- ============================================================================
-- Route computation and VC allocation
-- ============================================================================

-- One move per request. Losing is allowed whenever a head may adapt, which
-- covers every competitor that could take the adaptive VC first.
ruleset n : node_t; ip : port_t; iv : vc_t; op : port_t do
  rule "adaptive grant"
    front_head(n, ip, iv)
    & may_adapt(n, ip, iv)
    & productive(n, inbuf[id(n, ip, iv)].entry[0].dest, op)
    & vc_free(n, op, 2)
  ==>
  begin
    allocate(n, ip, iv, op, 2);
  end;
endruleset;

ruleset n : node_t; ip : port_t; iv : vc_t do
  rule "adaptive loss"
    FAULT != 1
    & front_head(n, ip, iv)
    & may_adapt(n, ip, iv)
    & may_lose(n, ip, iv)
  ==>
  begin
    inbuf[id(n, ip, iv)].escape := true;
  end;

  rule "escape grant"
    front_head(n, ip, iv)
    & (FAULT = 1 -> !(ip = LOCAL | iv = 2))
    & !may_adapt(n, ip, iv)
    & vc_free(n,
              escape_port(n, inbuf[id(n, ip, iv)].entry[0].dest),
              escape_vc(n,
                        escape_port(n, inbuf[id(n, ip, iv)].entry[0].dest),
                        escape_class(ip, iv)))
  ==>
  var port : port_t;
  begin
    port := escape_port(n, inbuf[id(n, ip, iv)].entry[0].dest);
    allocate(n, ip, iv, port, escape_vc(n, port, escape_class(ip, iv)));
  end;
endruleset;

-- ============================================================================
-- Switch traversal
-- ============================================================================

ruleset n : node_t; ip : port_t; iv : vc_t do
  rule "send flit"
    inbuf[id(n, ip, iv)].active
    & inbuf[id(n, ip, iv)].count > 0
    & (ideal_sink(n, inbuf[id(n, ip, iv)].out_port)
       | outvc[id(n, inbuf[id(n, ip, iv)].out_port, inbuf[id(n, ip, iv)].out_vc)].credit >= 1)
    & (!ideal(n) & inbuf[id(n, ip, iv)].out_port = LOCAL -> downwire.count < WIRE)
  ==>
  var flit : flit_t;
  var port : port_t;
  var vc : vc_t;
  begin
    alias invc : inbuf[id(n, ip, iv)] do
      flit := invc.entry[0];
      port := invc.out_port;
      vc := invc.out_vc;
      fifo_pop(invc);

      -- Output side
      if ideal_sink(n, port) then
        sink_take(sink[nvc(n, vc)], n, flit);
      else
        credit_take(outvc[id(n, port, vc)].credit);
        if port = LOCAL then
          unit_egress(vc, flit);
        else
          if CLASS_CHECK then
            dateline_check(n, port, vc, flit.src);
          endif;
          invc_write(inbuf[id(neighbour(n, port), port, vc)], flit);
        endif;
      endif;

      -- Credit back to the input's sender
      if ip != LOCAL then
        credit_add(outvc[id(upstream(n, ip), ip, iv)].credit);
      elsif !ideal(n) then
        credit_add(unit.tile_credits[iv]);
      endif;

      if flit.tail then
        outvc[id(n, port, vc)].held := false;
        invc.active := false;
        undefine invc.out_port;
        undefine invc.out_vc;
      endif;
    endalias;
  end;
endruleset;

-- ============================================================================
-- Reset cluster
-- ============================================================================

ruleset v : vc_t; d : node_t do
  rule "reset cluster head"
    PORT_MODEL & inject_vc(v) & rcluster.up & inject_dest(RESET_NODE, d)
    & sent[RESET_NODE] < BUDGET
    & !sending[nvc(RESET_NODE, v)] & rcluster.credit[v] >= 1 & upwire.count < WIRE
  ==>
  var item : item_t;
  begin
    item.kind := FLIT;
    item.vc := v;
    item.flit.head := true;
    item.flit.tail := false;
    item.flit.error_flag := false;
    item.flit.src := RESET_NODE;
    item.flit.dest := d;
    undefine item.level;
    undefine item.credits;
    wire_push(upwire, item);
    rcluster.credit[v] := rcluster.credit[v] - 1;
    sent[RESET_NODE] := sent[RESET_NODE] + 1;
    sending[nvc(RESET_NODE, v)] := true;
    send_dest[nvc(RESET_NODE, v)] := d;
  end;
endruleset;

ruleset v : vc_t do
  rule "reset cluster tail"
    PORT_MODEL & rcluster.up & sending[nvc(RESET_NODE, v)] & rcluster.credit[v] >= 1 & upwire.count < WIRE
  ==>
  var item : item_t;
  begin
    item.kind := FLIT;
    item.vc := v;
    item.flit.head := false;
    item.flit.tail := true;
    item.flit.error_flag := false;
    item.flit.src := RESET_NODE;
    item.flit.dest := send_dest[nvc(RESET_NODE, v)];
    undefine item.level;
    undefine item.credits;
    wire_push(upwire, item);
    rcluster.credit[v] := rcluster.credit[v] - 1;
    sending[nvc(RESET_NODE, v)] := false;
    undefine send_dest[nvc(RESET_NODE, v)];
  end;

  rule "reset cluster consume"
    rcluster.up & rcluster.receive[v].count > 0 & upwire.count < WIRE
  ==>
  var item : item_t;
  begin
    sink_take(rcluster.sink[v], RESET_NODE, rcluster.receive[v].entry[0]);
    fifo_pop(rcluster.receive[v]);
    item.kind := CREDIT;
    undefine item.vc;
    undefine item.flit;
    undefine item.level;
    for w : vc_t do
      item.credits[w] := w = v;
    endfor;
    wire_push(upwire, item);
  end;
endruleset;

-- One credit pulse per VC and cycle, as on the credit[2:0] wires
rule "reset cluster advertise"
  PORT_MODEL & rcluster.up & upwire.count < WIRE
  & exists v : vc_t do rcluster.advertise[v] > 0 endexists
==>
var item : item_t;
begin
  item.kind := CREDIT;
  undefine item.vc;
  undefine item.flit;
  undefine item.level;
  for v : vc_t do
    item.credits[v] := rcluster.advertise[v] > 0;
    if item.credits[v] then
      rcluster.advertise[v] := rcluster.advertise[v] - 1;
    endif;
  endfor;
  wire_push(upwire, item);
end;

rule "reset cluster receive"
  downwire.count > 0
==>
begin
  alias item : downwire.item[0] do
    if !rcluster.up then
      -- Held in reset: everything arriving is discarded
      if item.kind = FLIT & item.flit.tail then
        terminated[item.flit.src] := terminated[item.flit.src] + 1;
      endif;
    elsif item.kind = CREDIT then
      for v : vc_t do
        if item.credits[v] then
          credit_add(rcluster.credit[v]);
        endif;
      endfor;
    else
      -- Receive framing: the first flit after a reset must be a head
      if item.flit.head & rcluster.receive[item.vc].count > 0
         & !rcluster.receive[item.vc].entry[rcluster.receive[item.vc].count - 1].tail then
        error "head inside an open packet at the cluster";
      endif;
      fifo_push(rcluster.receive[item.vc], item.flit);
    endif;
  endalias;
  wire_pop(downwire);
end;

rule "reset cluster enter reset"
  PORT_MODEL & rcluster.up & rcluster.resets_left > 0 & upwire.count < WIRE
==>
var item : item_t;
begin
  item.kind := READY;
  undefine item.vc;
  undefine item.flit;
  undefine item.credits;
  item.level := false;
  wire_push(upwire, item);
  rcluster.up := false;
  rcluster.resets_left := rcluster.resets_left - 1;
  for v : vc_t do
    rcluster.credit[v] := 0;
    rcluster.advertise[v] := 0;
    for i : slot_t do
      if i < rcluster.receive[v].count then
        if rcluster.receive[v].entry[i].tail then
          terminated[rcluster.receive[v].entry[i].src] := terminated[rcluster.receive[v].entry[i].src] + 1;
        endif;
      endif;
    endfor;
    fifo_clear(rcluster.receive[v]);
    rcluster.sink[v].open := false;
    undefine rcluster.sink[v].src;
    sending[nvc(RESET_NODE, v)] := false;
    undefine send_dest[nvc(RESET_NODE, v)];
  endfor;
end;

-- Ready stays low for the stale window: the unit has seen it fall and
-- nothing it sent before that is still on the wire.
rule "reset cluster leave reset"
  !rcluster.up & upwire.count < WIRE
  & (FAULT = 5 | (!unit.ready & upwire.count = 0 & downwire.count = 0))
==>
var item : item_t;
begin
  item.kind := READY;
  undefine item.vc;
  undefine item.flit;
  undefine item.credits;
  item.level := true;
  wire_push(upwire, item);
  rcluster.up := true;
  for v : vc_t do
    rcluster.advertise[v] := DEPTH;
  endfor;
end;

-- ============================================================================
-- Local-port unit
-- ============================================================================

rule "unit receive"
  upwire.count > 0
==>
begin
  alias item : upwire.item[0] do
    if item.kind = READY then
      if !item.level & unit.ready then
        unit.ready := false;
        for v : vc_t do
          if FAULT != 4 then
            unit.tile_credits[v] := unit.tile_credits[v] + unit.advertised[v];
          endif;
          unit.advertised[v] := 0;
          unit.close_pending[v] := unit.open[v];
          unit.swallow[v] := unit.tile_held[v];
          unit.dropping[v] := unit.midpacket[v];
        endfor;
      elsif item.level then
        unit.ready := true;
      endif;

    elsif item.kind = CREDIT then
      for v : vc_t do
        if !item.credits[v] | !unit.ready then
          -- ignored
        elsif unit.swallow[v] > 0 then
          unit.swallow[v] := unit.swallow[v] - 1;
        else
          credit_add(outvc[id(RESET_NODE, LOCAL, v)].credit);
          unit.tile_held[v] := unit.tile_held[v] + 1;
        endif;
      endfor;

    elsif !unit.ready then
      if item.flit.tail then
        terminated[item.flit.src] := terminated[item.flit.src] + 1;
      endif;

    else
      if !item.flit.head & !unit.open[item.vc] then
        error "headless flit from the cluster";
      endif;
      if unit.advertised[item.vc] = 0 then
        error "flit from the cluster without a credit";
      endif;
      unit.advertised[item.vc] := unit.advertised[item.vc] - 1;
      invc_write(inbuf[id(RESET_NODE, LOCAL, item.vc)], item.flit);
      if item.flit.head & !item.flit.tail then
        unit.open[item.vc] := true;
        unit.open_dest[item.vc] := item.flit.dest;
      elsif item.flit.tail then
        unit.open[item.vc] := false;
        undefine unit.open_dest[item.vc];
      endif;
    endif;
  endalias;
  wire_pop(upwire);
end;

rule "unit credit to cluster"
  PORT_MODEL & partner_up() & downwire.count < WIRE
  & exists v : vc_t do unit.tile_credits[v] > 0 endexists
==>
var item : item_t;
begin
  item.kind := CREDIT;
  undefine item.vc;
  undefine item.flit;
  undefine item.level;
  for v : vc_t do
    item.credits[v] := unit.tile_credits[v] > 0;
    if item.credits[v] then
      unit.tile_credits[v] := unit.tile_credits[v] - 1;
      unit.advertised[v] := unit.advertised[v] + 1;
    endif;
  endfor;
  wire_push(downwire, item);
end;

ruleset v : vc_t do
  -- The next freed entry is reserved for the closing tail
  rule "unit close packet"
    PORT_MODEL & unit.close_pending[v] & unit.tile_credits[v] > 0
  ==>
  var flit : flit_t;
  begin
    flit.head := false;
    flit.tail := true;
    flit.error_flag := true;
    flit.src := RESET_NODE;
    flit.dest := unit.open_dest[v];
    invc_write(inbuf[id(RESET_NODE, LOCAL, v)], flit);
    unit.tile_credits[v] := unit.tile_credits[v] - 1;
    unit.open[v] := false;
    undefine unit.open_dest[v];
    unit.close_pending[v] := false;
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

function quiet() : boolean;
begin
  return upwire.count = 0 & downwire.count = 0 & rcluster.up & unit.ready
    & forall n : node_t do
        sent[n] = budget(n)
        & forall v : vc_t do !sending[nvc(n, v)] endforall
        & forall p : port_t do
            forall v : vc_t do
              inbuf[id(n, p, v)].count = 0
              & !outvc[id(n, p, v)].held
              & (p = LOCAL | outvc[id(n, p, v)].credit = DEPTH)
            endforall
          endforall
      endforall
    & forall v : vc_t do
        !PORT_MODEL
        | rcluster.credit[v] = DEPTH & rcluster.receive[v].count = 0
        & outvc[id(RESET_NODE, LOCAL, v)].credit = DEPTH
        & !unit.close_pending[v]
      endforall;
end;

rule "quiet"
  quiet()
==>
begin
end;

invariant "credits conserved at the reset port"
  PORT_MODEL ->
  forall v : vc_t do
    unit.tile_credits[v] + unit.advertised[v] + inbuf[id(RESET_NODE, LOCAL, v)].count = DEPTH
  endforall;

invariant "unit tracks the tile credits"
  downwire.count = 0 & upwire.count = 0 ->
  forall v : vc_t do
    unit.tile_held[v] = outvc[id(RESET_NODE, LOCAL, v)].credit
  endforall;

invariant "every packet delivered or closed"
  quiet() -> forall n : node_t do terminated[n] = sent[n] endforall;
