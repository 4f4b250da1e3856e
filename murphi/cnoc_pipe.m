-- ============================================================================
-- cnoc_pipe.m : router allocation pipeline, cycle by cycle
-- ============================================================================

-- One rule is one clock cycle of a router cut down to the inputs and outputs
-- at which heads collide. Input VCs: L.2 (local port, any local VC behaves the
-- same), W.0 (escape, from X-) and W.2 (adaptive, from X-). Output VCs: E.0
-- (X+ escape), E.2 (X+ adaptive) and N.2 (Y+ adaptive). Every packet has two
-- flits and a destination for which X+ and Y+ are productive and X+ VC 0 is
-- the escape hop. Left out: the other ports and VCs, the dateline, the Y tie
-- toggle, the fold registers (a free choice per cycle stands for the
-- congestion compare) and the round-robin pointers (a free choice per cycle
-- stands for each arbiter, so every order that the pointers allow is taken).
-- A credit loop of any length of at least one cycle stands for the 6-cycle
-- loop, and the upstream router uses a returned credit one cycle after the
-- grant, which is the tightest case for the input FIFO. Arbiter fairness is
-- not checked, because a liveness pass over this model ran past five minutes.

const
  DEPTH : 2;

  -- Fault switch, rewritten by make for the failing runs
  --   1  speculative switch grant kept when its VC request fails
  --   2  VC allocation trusts the free state that route computation read
  --   3  switch allocation ignores the credit of an active VC
  --   4  a head that loses VC 2 keeps its adaptive request
  FAULT : 0;

  -- Input VCs
  L2 : 0;
  W0 : 1;
  W2 : 2;

  -- Output VCs
  E0 : 0;
  E2 : 1;
  N2 : 2;

-- ============================================================================
-- Types and state
-- ============================================================================

type
  ivc_t   : 0..2;
  ovc_t   : 0..2;
  port_t  : 0..1;
  slot_t  : 0..DEPTH-1;
  count_t : 0..DEPTH;

var
  -- Input VCs
  entry_head : array [ivc_t] of array [slot_t] of boolean;
  count      : array [ivc_t] of count_t;
  pending    : array [ivc_t] of boolean;
  req_valid  : array [ivc_t] of boolean;
  req_out    : array [ivc_t] of ovc_t;
  active     : array [ivc_t] of boolean;
  out_vc     : array [ivc_t] of ovc_t;
  escape     : array [ivc_t] of boolean;

  -- Input registers, one per input port
  in_valid   : array [port_t] of boolean;
  in_ivc     : array [port_t] of ivc_t;
  in_head    : array [port_t] of boolean;

  -- Upstream senders
  up_credit  : array [ivc_t] of count_t;
  up_open    : array [ivc_t] of boolean;

  -- Output VCs
  held       : array [ovc_t] of boolean;
  holder     : array [ovc_t] of ivc_t;
  credit     : array [ovc_t] of count_t;
  inflight   : array [ovc_t] of count_t;

  -- Switch grants, read in the next cycle
  grant_valid : array [port_t] of boolean;
  grant_ivc   : array [port_t] of ivc_t;
  grant_ovc   : array [port_t] of ovc_t;

  -- Receive side of each output VC
  down_open  : array [ovc_t] of boolean;
  down_ivc   : array [ovc_t] of ivc_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function input_port(ivc : ivc_t) : port_t;
begin
  if ivc = L2 then
    return 0;
  else
    return 1;
  endif;
end;

function output_port(ovc : ovc_t) : port_t;
begin
  if ovc = N2 then
    return 1;
  else
    return 0;
  endif;
end;

function vc_free(ovc : ovc_t) : boolean;
begin
  return !held[ovc] & credit[ovc] >= 1;
end;

-- Entries not yet read, and the slot of the next one
function waiting(ivc : ivc_t) : count_t;
begin
  if pending[ivc] then
    return count[ivc] - 1;
  else
    return count[ivc];
  endif;
end;

function front(ivc : ivc_t) : slot_t;
begin
  if pending[ivc] then
    return 1;
  else
    return 0;
  endif;
end;

function sender_ready(ivc : ivc_t) : boolean;
begin
  return up_credit[ivc] >= 1;
end;

-- A free choice is offered only where it can change the outcome
function va_contention() : boolean;
begin
  return exists o : ovc_t do
    exists a : ivc_t do
      exists b : ivc_t do
        a < b & req_valid[a] & req_valid[b] & req_out[a] = o & req_out[b] = o
      endexists
    endexists
  endexists;
end;

function switch_ready(ivc : ivc_t) : boolean;
begin
  return (active[ivc] | req_valid[ivc]) & waiting(ivc) >= 1;
end;

function west_contention() : boolean;
begin
  return switch_ready(W0) & switch_ready(W2);
end;

function port_contention() : boolean;
begin
  return switch_ready(L2) & (switch_ready(W0) | switch_ready(W2));
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for i : ivc_t do
    undefine entry_head[i];
    count[i] := 0;
    pending[i] := false;
    req_valid[i] := false;
    undefine req_out[i];
    active[i] := false;
    undefine out_vc[i];
    escape[i] := false;
    up_credit[i] := DEPTH;
    up_open[i] := false;
  endfor;
  for p : port_t do
    in_valid[p] := false;
    undefine in_ivc[p];
    undefine in_head[p];
    grant_valid[p] := false;
    undefine grant_ivc[p];
    undefine grant_ovc[p];
  endfor;
  for o : ovc_t do
    held[o] := false;
    undefine holder[o];
    credit[o] := DEPTH;
    inflight[o] := 0;
    down_open[o] := false;
    undefine down_ivc[o];
  endfor;
end;

-- ============================================================================
-- Clock cycle
-- ============================================================================

-- Free choices of one cycle:
--   local_send  a flit enters the local input register
--   west_send   0 none, 1 a flit on W.0, 2 a flit on W.2
--   returned    0 none, else a credit of output VC returned - 1 comes back
--   prefer_y    outcome of the congestion compare
--   va_first    first input VC in the order of every VC arbiter
--   west_pick   VC that the west input offers to switch allocation
--   port_pick   input port that an output prefers among equals
ruleset local_send : 0..1; west_send : 0..2; returned : 0..3; prefer_y : boolean;
        va_first : ivc_t; west_pick : 0..1; port_pick : port_t do
rule "cycle"
  (local_send = 1 -> sender_ready(L2))
  & (west_send = 1 -> sender_ready(W0))
  & (west_send = 2 -> sender_ready(W2))
  & (returned > 0 -> inflight[returned - 1] > 0)
  & (prefer_y -> vc_free(E2) & vc_free(N2))
  & (va_first != 0 -> va_contention())
  & (west_pick != 0 -> west_contention())
  & (port_pick != 0 -> port_contention())
==>
var
  va_win      : array [ivc_t] of boolean;
  va_lose     : array [ivc_t] of boolean;
  sa_request  : array [ivc_t] of boolean;
  sa_spec     : array [ivc_t] of boolean;
  sa_target   : array [ivc_t] of ovc_t;
  offer       : array [port_t] of boolean;
  offer_ivc   : array [port_t] of ivc_t;
  winner      : ivc_t;
  found       : boolean;
  chosen      : ivc_t;
  candidate   : ivc_t;
  rc_valid    : array [ivc_t] of boolean;
  rc_out      : array [ivc_t] of ovc_t;
  rc_escape   : array [ivc_t] of boolean;
  head        : boolean;
  slot        : slot_t;
  ovc         : ovc_t;
  ivc         : ivc_t;
  popped      : array [ivc_t] of boolean;
  new_grant   : array [port_t] of boolean;
  new_ivc     : array [port_t] of ivc_t;
  new_ovc     : array [port_t] of ovc_t;
  release     : array [ovc_t] of boolean;
begin
  for i : ivc_t do
    va_win[i] := false;
    va_lose[i] := false;
    sa_request[i] := false;
    sa_spec[i] := false;
    popped[i] := false;
    rc_valid[i] := false;
    rc_escape[i] := false;
  endfor;
  for o : ovc_t do
    release[o] := false;
  endfor;
  for p : port_t do
    new_grant[p] := false;
  endfor;

  ---------------------------------------------------------------- cycle 3
  -- Switch traversal of last cycle's grants, checked where the flit lands
  for p : port_t do
    if grant_valid[p] then
      ivc := grant_ivc[p];
      ovc := grant_ovc[p];
      head := entry_head[ivc][0];
      if head then
        if down_open[ovc] then
          error "head interleaved into an open packet";
        endif;
        down_open[ovc] := true;
        down_ivc[ovc] := ivc;
      else
        if !down_open[ovc] | down_ivc[ovc] != ivc then
          error "tail out of order";
        endif;
        down_open[ovc] := false;
        undefine down_ivc[ovc];
      endif;
      popped[ivc] := true;
    endif;
  endfor;

  ---------------------------------------------------------------- cycle 2
  -- VC allocation on the requests written last cycle
  for o : ovc_t do
    found := false;
    undefine winner;
    for k : ivc_t do
      candidate := (va_first + k) % 3;
      if !found & req_valid[candidate] & req_out[candidate] = o then
        if vc_free(o) | (FAULT = 2 & credit[o] >= 1) then
          found := true;
          winner := candidate;
        else
          va_lose[candidate] := true;
        endif;
      elsif req_valid[candidate] & req_out[candidate] = o then
        va_lose[candidate] := true;
      endif;
    endfor;
    if found then
      if held[o] then
        error "output VC granted while held";
      endif;
      va_win[winner] := true;
    endif;
  endfor;

  -- Switch requests, speculative for heads in VC allocation
  for i : ivc_t do
    if active[i] & waiting(i) >= 1 & (credit[out_vc[i]] >= 1 | FAULT = 3) then
      sa_request[i] := true;
      sa_target[i] := out_vc[i];
    elsif !active[i] & req_valid[i] & waiting(i) >= 1 & credit[req_out[i]] >= 1 then
      sa_request[i] := true;
      sa_spec[i] := true;
      sa_target[i] := req_out[i];
    endif;
  endfor;

  -- Input stage
  offer[0] := sa_request[L2];
  if offer[0] then
    offer_ivc[0] := L2;
  else
    undefine offer_ivc[0];
  endif;
  if sa_request[W0] & sa_request[W2] then
    offer[1] := true;
    if west_pick = 0 then
      offer_ivc[1] := W0;
    else
      offer_ivc[1] := W2;
    endif;
  elsif sa_request[W0] | sa_request[W2] then
    offer[1] := true;
    if sa_request[W0] then
      offer_ivc[1] := W0;
    else
      offer_ivc[1] := W2;
    endif;
  else
    offer[1] := false;
    undefine offer_ivc[1];
  endif;

  -- Output stage: non-speculative requests first, then the preferred port
  for p : port_t do
    found := false;
    undefine chosen;
    for q : port_t do
      if offer[q] then
        if output_port(sa_target[offer_ivc[q]]) = p then
          if !found then
            found := true;
            chosen := offer_ivc[q];
          elsif sa_spec[chosen] & !sa_spec[offer_ivc[q]] then
            chosen := offer_ivc[q];
          elsif sa_spec[chosen] = sa_spec[offer_ivc[q]] & q = port_pick then
            chosen := offer_ivc[q];
          endif;
        endif;
      endif;
    endfor;

    -- A speculative grant whose VC request failed is dropped
    if found & (!sa_spec[chosen] | va_win[chosen] | FAULT = 1) then
      ovc := sa_target[chosen];
      if !((active[chosen] & out_vc[chosen] = ovc) | (va_win[chosen] & req_out[chosen] = ovc)) then
        error "switch grant on an output VC that the input does not hold";
      endif;
      if credit[ovc] = 0 then
        error "flit granted without a credit";
      endif;
      credit[ovc] := credit[ovc] - 1;
      inflight[ovc] := inflight[ovc] + 1;
      new_grant[p] := true;
      new_ivc[p] := chosen;
      new_ovc[p] := ovc;
      if up_credit[chosen] = DEPTH then
        error "credit to the upstream router above FIFO depth";
      endif;
      up_credit[chosen] := up_credit[chosen] + 1;
      slot := front(chosen);
      if !entry_head[chosen][slot] then
        release[ovc] := true;
      endif;
    endif;
  endfor;

  ---------------------------------------------------------------- cycle 1
  -- Route computation for a front head without an output VC, from the
  -- FIFO or, for an empty VC, from the input register
  for i : ivc_t do
    head := false;
    if !active[i] & !va_win[i] then
      if waiting(i) >= 1 then
        head := entry_head[i][front(i)];
      else
        for p : port_t do
          if in_valid[p] & in_ivc[p] = i & in_head[p] then
            head := true;
          endif;
        endfor;
      endif;
    endif;
    if head then
      rc_valid[i] := true;
      if va_lose[i] & FAULT != 4 then
        rc_out[i] := E0;
        rc_escape[i] := true;
      elsif va_lose[i] & req_out[i] != E0 then
        rc_out[i] := req_out[i];
        rc_escape[i] := true;
      elsif i = W0 | escape[i] then
        rc_out[i] := E0;
        rc_escape[i] := escape[i];
      elsif vc_free(E2) & vc_free(N2) then
        if prefer_y then
          rc_out[i] := N2;
        else
          rc_out[i] := E2;
        endif;
      elsif vc_free(E2) then
        rc_out[i] := E2;
      elsif vc_free(N2) then
        rc_out[i] := N2;
      else
        rc_out[i] := E0;
        rc_escape[i] := true;
      endif;
    endif;
  endfor;

  ---------------------------------------------------------------- commit
  -- Output VC ownership
  for i : ivc_t do
    if va_win[i] then
      held[req_out[i]] := true;
      holder[req_out[i]] := i;
      active[i] := true;
      out_vc[i] := req_out[i];
    endif;
  endfor;
  for o : ovc_t do
    if release[o] then
      active[holder[o]] := false;
      undefine out_vc[holder[o]];
      held[o] := false;
      undefine holder[o];
    endif;
  endfor;

  -- Route requests
  for i : ivc_t do
    req_valid[i] := rc_valid[i];
    if rc_valid[i] then
      req_out[i] := rc_out[i];
      escape[i] := rc_escape[i];
    else
      undefine req_out[i];
      if va_win[i] then
        escape[i] := false;
      endif;
    endif;
  endfor;

  -- FIFO read of last cycle's grants
  for i : ivc_t do
    if popped[i] then
      if count[i] = 2 then
        entry_head[i][0] := entry_head[i][1];
      endif;
      count[i] := count[i] - 1;
      undefine entry_head[i][count[i]];
    endif;
    pending[i] := false;
  endfor;
  for p : port_t do
    grant_valid[p] := new_grant[p];
    if new_grant[p] then
      grant_ivc[p] := new_ivc[p];
      grant_ovc[p] := new_ovc[p];
      pending[new_ivc[p]] := true;
    else
      undefine grant_ivc[p];
      undefine grant_ovc[p];
    endif;
  endfor;

  -- Buffer write from the input registers
  for p : port_t do
    if in_valid[p] then
      ivc := in_ivc[p];
      if count[ivc] = DEPTH then
        error "input FIFO overflow";
      endif;
      entry_head[ivc][count[ivc]] := in_head[p];
      count[ivc] := count[ivc] + 1;
    endif;
  endfor;

  ---------------------------------------------------------------- cycle 0
  -- Input registers from the upstream senders
  for p : port_t do
    in_valid[p] := false;
    undefine in_ivc[p];
    undefine in_head[p];
  endfor;
  if local_send = 1 then
    in_valid[0] := true;
    in_ivc[0] := L2;
  endif;
  if west_send = 1 then
    in_valid[1] := true;
    in_ivc[1] := W0;
  elsif west_send = 2 then
    in_valid[1] := true;
    in_ivc[1] := W2;
  endif;
  for p : port_t do
    if in_valid[p] then
      ivc := in_ivc[p];
      up_credit[ivc] := up_credit[ivc] - 1;
      in_head[p] := !up_open[ivc];
      up_open[ivc] := !up_open[ivc];
    endif;
  endfor;

  -- Credit returned by the downstream router
  if returned > 0 then
    inflight[returned - 1] := inflight[returned - 1] - 1;
    credit[returned - 1] := credit[returned - 1] + 1;
  endif;
end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one holder per output VC"
  forall o : ovc_t do
    held[o] -> (active[holder[o]] & out_vc[holder[o]] = o)
  endforall
  & forall i : ivc_t do
    active[i] -> (held[out_vc[i]] & holder[out_vc[i]] = i)
  endforall;

invariant "credits conserved"
  forall o : ovc_t do credit[o] + inflight[o] = DEPTH endforall;

invariant "a losing head falls back"
  forall i : ivc_t do
    escape[i] -> !(req_valid[i] & req_out[i] != E0)
  endforall;

invariant "escape VC never asks for VC 2"
  !(req_valid[W0] & req_out[W0] != E0);
