#!/usr/bin/env tclsh
# ============================================================================
# sites.tcl : tile orientations and ring straps per site
# ============================================================================

# Usage: tclsh flow/fabric/sites.tcl

set root [file normalize [file join [file dirname [info script]] .. ..]]

# ----------------------------------------------------------------------------
# Outline dimensions (um)
# ----------------------------------------------------------------------------

# Tile size of the placed abstract; the floorplan stops when the LEF differs
set tile_width   102.600
set tile_height  102.600
set channel       12.000
set strip         36.000

# Margins by outline edge. Every margin holds local-port units; the west,
# east and north margins also carry one stretched or detoured link each.
set margin_west   24.192
set margin_east   24.000
set margin_south   8.640
set margin_north  25.000

# Outline and notch sit on the placement grid. Tile origins also sit on the
# 48 nm grid of the M4 and M5 tracks, so that every tile pin lies on a track
# of the top, mirrored copies too (the tile edge is 0.024 um plus a whole
# number of track pitches). The west and south margins are on that grid.
set grid_x         0.054
set grid_y         0.270
set track_pitch    0.048
set origin_grid_x  0.432
set origin_grid_y  2.160

# ----------------------------------------------------------------------------
# Site table: router at (column, row), (0,0) south-west, site (2,2) missing
# ----------------------------------------------------------------------------

set site_of {
  0 {0 0}  1 {1 0}  2 {2 0}  3 {1 2}
  4 {0 1}  5 {1 1}  6 {2 1}  7 {0 2}
}
set notch_site {2 2}

set routers {0 1 2 3 4 5 6 7}
set orientations {N FN FS S}
set roles {X+ X- Y+ Y-}
set role_code {X+ 0 X- 1 Y+ 2 Y- 3}
set opposite {X+ X- X- X+ Y+ Y- Y- Y+}

proc router_at {site} {
  foreach {router where} $::site_of {
    if {$where eq $site} { return $router }
  }
  return ""
}

proc neighbour_router {router role} {
  set x [expr {$router % 4}]
  set y [expr {$router / 4}]
  switch -- $role {
    X+ { set x [expr {($x + 1) % 4}] }
    X- { set x [expr {($x + 3) % 4}] }
    Y+ - Y- { set y [expr {1 - $y}] }
  }
  return [expr {4 * $y + $x}]
}

# ----------------------------------------------------------------------------
# Links: router, role, partner, partner role
# ----------------------------------------------------------------------------

# Every router owns its X+ link; the routers of row y = 0 own both Y links.
set links {}
foreach router $routers {
  lappend links [list $router X+ [neighbour_router $router X+] X-]
  if {$router < 4} {
    lappend links [list $router Y+ [expr {$router + 4}] Y-]
    lappend links [list $router Y- [expr {$router + 4}] Y+]
  }
}

proc sites_adjacent {site_a site_b} {
  lassign $site_a ca ra
  lassign $site_b cb rb
  expr {abs($ca - $cb) + abs($ra - $rb) == 1}
}

# ----------------------------------------------------------------------------
# Pin frame of the tile in its own N frame
# ----------------------------------------------------------------------------

# port {edge low high}: edge N, S, E, W; span as a fraction of the edge
set frame {
  ring0 {N 0.0 0.5}
  ring1 {N 0.5 1.0}
  ring2 {E 0.0 1.0}
  ring3 {W 0.0 1.0}
  local {S 0.0 1.0}
}
set ring_ports {ring0 ring1 ring2 ring3}

# Mirroring moves an edge and reverses the span along it
proc oriented_port {orient port} {
  lassign [dict get $::frame $port] edge low high
  set flip_x [expr {$orient in {FN S}}]
  set flip_y [expr {$orient in {FS S}}]
  if {$flip_x} {
    if {$edge eq "E"} { set edge W } elseif {$edge eq "W"} { set edge E } else {
      lassign [list [expr {1.0 - $high}] [expr {1.0 - $low}]] low high
    }
  }
  if {$flip_y} {
    if {$edge eq "N"} { set edge S } elseif {$edge eq "S"} { set edge N } else {
      lassign [list [expr {1.0 - $high}] [expr {1.0 - $low}]] low high
    }
  }
  return [list $edge $low $high]
}

# Margins round up and pitches round down to a grid, so that every origin
# lies on it and no channel exceeds its width
proc on_grid {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  expr {$steps * $grid}
}
set origin_x [on_grid $margin_west $origin_grid_x up]
set origin_y [on_grid $margin_south $origin_grid_y up]
set pitch_x  [on_grid [expr {$tile_width + $channel}] $origin_grid_x down]
set pitch_y  [on_grid [expr {$tile_height + $channel}] $origin_grid_y down]

# Origin grids are common multiples of the placement and track grids
foreach {origin_grid place_grid} [list $origin_grid_x $grid_x $origin_grid_y $grid_y] {
  foreach grid [list $place_grid $track_pitch] {
    set steps [expr {$origin_grid / $grid}]
    if {abs($steps - round($steps)) > 1e-6} {
      error "sites: origin grid $origin_grid is not a multiple of $grid"
    }
  }
}
set steps [expr {($tile_width - $track_pitch / 2.0) / $track_pitch}]
if {abs($steps - round($steps)) > 1e-6 || $tile_width != $tile_height} {
  error "sites: mirrored tiles would put their pins off the top's tracks"
}

proc site_origin {site} {
  lassign $site column row
  list [expr {$::origin_x + $column * $::pitch_x}] [expr {$::origin_y + $row * $::pitch_y}]
}

# Pin span in fabric coordinates: edge, fixed coordinate, low, high
proc port_span {router orient port} {
  lassign [oriented_port $orient $port] edge low high
  lassign [site_origin [dict get $::site_of $router]] x0 y0
  set w $::tile_width
  set h $::tile_height
  switch -- $edge {
    N { list N [expr {$y0 + $h}] [expr {$x0 + $low * $w}] [expr {$x0 + $high * $w}] }
    S { list S $y0 [expr {$x0 + $low * $w}] [expr {$x0 + $high * $w}] }
    E { list E [expr {$x0 + $w}] [expr {$y0 + $low * $h}] [expr {$y0 + $high * $h}] }
    W { list W $x0 [expr {$y0 + $low * $h}] [expr {$y0 + $high * $h}] }
  }
}

set edge_step {N {0 1} S {0 -1} E {1 0} W {-1 0}}
set edge_back {N S S N E W W E}

# Two ports face across one channel when their edges look at each other from
# adjacent sites and their spans overlap by at least half the shorter one.
proc ports_face {router_a orient_a port_a router_b orient_b port_b} {
  set span_a [port_span $router_a $orient_a $port_a]
  set span_b [port_span $router_b $orient_b $port_b]
  set edge_a [lindex $span_a 0]
  if {[lindex $span_b 0] ne [dict get $::edge_back $edge_a]} { return 0 }
  lassign [dict get $::site_of $router_a] ca ra
  lassign [dict get $::edge_step $edge_a] dc dr
  if {[list [expr {$ca + $dc}] [expr {$ra + $dr}]] ne [dict get $::site_of $router_b]} { return 0 }
  set low [expr {max([lindex $span_a 2], [lindex $span_b 2])}]
  set high [expr {min([lindex $span_a 3], [lindex $span_b 3])}]
  set shorter [expr {min([lindex $span_a 3] - [lindex $span_a 2], [lindex $span_b 3] - [lindex $span_b 2])}]
  expr {$high - $low >= 0.5 * $shorter}
}

# ----------------------------------------------------------------------------
# Facing port pairs for every pair of adjacent routers and orientations
# ----------------------------------------------------------------------------

# A port faces one site only, so pairs of different router pairs never share
# a port, and the facing links of a router pair are the lesser of its links
# and its facing port pairs.
set pair_links [dict create]
foreach link $links {
  lassign $link router_a role_a router_b role_b
  if {![sites_adjacent [dict get $site_of $router_a] [dict get $site_of $router_b]]} { continue }
  dict lappend pair_links "$router_a $router_b" $link
}

set pair_faces [dict create]
dict for {pair pair_link_list} $pair_links {
  lassign $pair router_a router_b
  foreach orient_a $orientations {
    foreach orient_b $orientations {
      set port_pairs {}
      foreach port_a $ring_ports {
        foreach port_b $ring_ports {
          if {[ports_face $router_a $orient_a $port_a $router_b $orient_b $port_b]} {
            lappend port_pairs [list $port_a $port_b]
          }
        }
      }
      dict set pair_faces $pair $orient_a $orient_b $port_pairs
    }
  }
}

# Local port faces the outline when its edge has no site and no notch beyond
proc local_faces_outline {router orient} {
  set edge [lindex [oriented_port $orient local] 0]
  lassign [dict get $::site_of $router] column row
  lassign [dict get $::edge_step $edge] dc dr
  set beyond [list [expr {$column + $dc}] [expr {$row + $dr}]]
  if {$beyond eq $::notch_site} { return 0 }
  if {[router_at $beyond] ne ""} { return 0 }
  return 1
}

# ----------------------------------------------------------------------------
# Straps for one orientation set
# ----------------------------------------------------------------------------

proc permutations {items} {
  if {[llength $items] <= 1} { return [list $items] }
  set result {}
  foreach item $items {
    set rest [lsearch -all -inline -exact -not $items $item]
    foreach tail [permutations $rest] {
      lappend result [concat [list $item] $tail]
    }
  }
  return $result
}
set port_orders [permutations $ring_ports]

# Wire leaves a pin half a channel outside its edge
proc escape_point {span} {
  lassign $span edge fixed low high
  set along [expr {($low + $high) / 2.0}]
  set step [expr {$::channel / 2.0}]
  switch -- $edge {
    N { list $along [expr {$fixed + $step}] }
    S { list $along [expr {$fixed - $step}] }
    E { list [expr {$fixed + $step}] $along }
    W { list [expr {$fixed - $step}] $along }
  }
}

# Extra length to go round the own tile when the target lies behind the edge
proc detour {router span target} {
  lassign $span edge fixed
  lassign [site_origin [dict get $::site_of $router]] x0 y0
  lassign [escape_point $span] px py
  lassign $target tx ty
  set step [expr {$::channel / 2.0}]
  switch -- $edge {
    W { set behind [expr {$tx > $fixed}] }
    E { set behind [expr {$tx < $fixed}] }
    S { set behind [expr {$ty > $fixed}] }
    N { set behind [expr {$ty < $fixed}] }
  }
  if {!$behind} { return 0.0 }
  if {$edge in {W E}} {
    set near [expr {$y0 - $step}]
    set far [expr {$y0 + $::tile_height + $step}]
    set travel [expr {min(abs($py - $near) + abs($near - $ty), abs($py - $far) + abs($far - $ty))}]
    return [expr {$travel - abs($py - $ty)}]
  }
  set near [expr {$x0 - $step}]
  set far [expr {$x0 + $::tile_width + $step}]
  set travel [expr {min(abs($px - $near) + abs($near - $tx), abs($px - $far) + abs($far - $tx))}]
  return [expr {$travel - abs($px - $tx)}]
}

proc link_length {router_a span_a router_b span_b} {
  set point_a [escape_point $span_a]
  set point_b [escape_point $span_b]
  set manhattan [expr {abs([lindex $point_a 0] - [lindex $point_b 0]) + abs([lindex $point_a 1] - [lindex $point_b 1])}]
  expr {$manhattan + [detour $router_a $span_a $point_b] + [detour $router_b $span_b $point_a]}
}

# Length of the links of one router, partners taken at their current ports
proc router_length {router orient_of role_of assignment} {
  set orient [dict get $orient_of $router]
  set length 0.0
  foreach role $::roles {
    set partner [neighbour_router $router $role]
    set span [port_span $router $orient [dict get $assignment $role]]
    set back [dict get $::opposite $role]
    set partner_span [port_span $partner [dict get $orient_of $partner] [dict get $role_of $partner $back]]
    set length [expr {$length + [link_length $router $span $partner $partner_span]}]
  }
  return $length
}

# Facing links take their ports first. The remaining roles then go, router by
# router and round after round, to the ports that shorten its links most.
proc choose_straps {orient_of} {
  set claim [dict create]
  set facing {}
  dict for {pair pair_link_list} $::pair_links {
    lassign $pair router_a router_b
    set port_pairs [dict get $::pair_faces $pair [dict get $orient_of $router_a] [dict get $orient_of $router_b]]
    foreach link $pair_link_list port_pair $port_pairs {
      if {$link eq "" || $port_pair eq ""} { continue }
      lassign $link router_a role_a router_b role_b
      lassign $port_pair port_a port_b
      dict set claim $router_a $role_a $port_a
      dict set claim $router_b $role_b $port_b
      lappend facing $link
    }
  }

  set choices [dict create]
  foreach router $::routers {
    set allowed {}
    foreach order $::port_orders {
      set assignment [dict create]
      foreach role $::roles port $order { dict set assignment $role $port }
      set consistent 1
      if {[dict exists $claim $router]} {
        dict for {role port} [dict get $claim $router] {
          if {[dict get $assignment $role] ne $port} { set consistent 0 }
        }
      }
      if {$consistent} { lappend allowed $assignment }
    }
    dict set choices $router $allowed
  }

  set role_of [dict create]
  foreach router $::routers {
    dict set role_of $router [lindex [dict get $choices $router] 0]
  }
  for {set round 0} {$round < 10} {incr round} {
    set changed 0
    foreach router $::routers {
      set current [dict get $role_of $router]
      set best $current
      set best_length [router_length $router $orient_of $role_of $current]
      foreach assignment [dict get $choices $router] {
        set length [router_length $router $orient_of $role_of $assignment]
        if {$length < $best_length - 1e-6} {
          set best $assignment
          set best_length $length
        }
      }
      if {$best ne $current} {
        dict set role_of $router $best
        set changed 1
      }
    }
    if {!$changed} { break }
  }

  set total 0.0
  foreach link $::links {
    lassign $link router_a role_a router_b role_b
    set span_a [port_span $router_a [dict get $orient_of $router_a] [dict get $role_of $router_a $role_a]]
    set span_b [port_span $router_b [dict get $orient_of $router_b] [dict get $role_of $router_b $role_b]]
    set total [expr {$total + [link_length $router_a $span_a $router_b $span_b]}]
  }
  return [list $role_of $facing $total]
}

# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

# Order of merit: facing links, then local ports on the outline, then total
# pin-to-pin length of all links, then fewer mirrored copies. The first two
# are counted for every orientation set, the length only for the leaders.
set leaders {}
set leader_key {-1 -1}
set combinations [expr {int(pow(4, [llength $routers]))}]
for {set index 0} {$index < $combinations} {incr index} {
  set orient_of [dict create]
  set code $index
  foreach router $routers {
    dict set orient_of $router [lindex $orientations [expr {$code % 4}]]
    set code [expr {$code / 4}]
  }

  set facing 0
  dict for {pair pair_link_list} $pair_links {
    lassign $pair router_a router_b
    set port_pairs [dict get $pair_faces $pair [dict get $orient_of $router_a] [dict get $orient_of $router_b]]
    incr facing [expr {min([llength $pair_link_list], [llength $port_pairs])}]
  }
  set outline 0
  foreach router $routers {
    incr outline [local_faces_outline $router [dict get $orient_of $router]]
  }

  set key [list $facing $outline]
  if {$key eq $leader_key} {
    lappend leaders $orient_of
  } elseif {$facing > [lindex $leader_key 0] || ($facing == [lindex $leader_key 0] && $outline > [lindex $leader_key 1])} {
    set leader_key $key
    set leaders [list $orient_of]
  }
}

set best_orient ""
set best_rank ""
foreach orient_of $leaders {
  lassign [choose_straps $orient_of] role_of facing_links total
  set mirrored 0
  dict for {router orient} $orient_of { if {$orient ne "N"} { incr mirrored } }
  set rank [list [expr {round($total * 1000)}] $mirrored]
  if {$best_rank eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
      ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
    set best_rank $rank
    set best_orient $orient_of
  }
}

lassign [choose_straps $best_orient] role_of facing_links total_length
lassign $leader_key facing_count outline_count

# ----------------------------------------------------------------------------
# Derived tables
# ----------------------------------------------------------------------------

set port_role [dict create]
set stretched [dict create]
set local_channel [dict create]
foreach router $routers {
  dict for {role port} [dict get $role_of $router] {
    dict set port_role $router $port $role
    set partner [neighbour_router $router $role]
    set far [expr {![sites_adjacent [dict get $site_of $router] [dict get $site_of $partner]]}]
    dict set stretched $router $port $far
  }
  dict set local_channel $router [expr {![local_faces_outline $router [dict get $best_orient $router]]}]
}

set facing_ends [dict create]
foreach link $facing_links {
  lassign $link router_a role_a router_b role_b
  dict set facing_ends $router_a $role_a 1
  dict set facing_ends $router_b $role_b 1
}

# Outline
set die_width  [on_grid [expr {$origin_x + 2 * $pitch_x + $tile_width + $margin_east}] $grid_x up]
set die_height [on_grid [expr {$origin_y + 2 * $pitch_y + $tile_height + $margin_north}] $grid_y up]
lassign [site_origin {1 2}] column1_x row2_y
lassign [site_origin {2 1}] column2_x row1_y
set notch_x [on_grid [expr {$column1_x + $tile_width + $strip}] $grid_x up]
set notch_y [on_grid [expr {$row1_y + $tile_height + $strip}] $grid_y up]
set channel_x [expr {$pitch_x - $tile_width}]
set channel_y [expr {$pitch_y - $tile_height}]

# ----------------------------------------------------------------------------
# Write the straps package
# ----------------------------------------------------------------------------

proc sv_bit {value} { return "1'b$value" }

set lines {}
lappend lines "// ============================================================================"
lappend lines "// cnoc_site_pkg.sv : tile straps and link stages per site"
lappend lines "// ============================================================================"
lappend lines "// Generated by flow/fabric/sites.tcl from the site table; do not edit by hand."
lappend lines ""
lappend lines "package cnoc_site_pkg;"
lappend lines ""
lappend lines "  // Logical role of ring port k of router r (0 X+, 1 X-, 2 Y+, 3 Y-)"
lappend lines "  localparam logic \[1:0\] RING_DIR \[8\]\[4\] = '\{"
set rows {}
foreach router $routers {
  set codes {}
  foreach port $ring_ports {
    lappend codes "2'd[dict get $role_code [dict get $port_role $router $port]]"
  }
  lappend rows "    '\{[join $codes {, }]\}"
}
lappend lines [join $rows ",\n"]
lappend lines "  \};"
lappend lines ""
lappend lines "  // Local route leaves through a channel and takes a second register stage"
set bits {}
foreach router $routers { lappend bits [sv_bit [dict get $local_channel $router]] }
lappend lines "  localparam bit LOCAL_CHANNEL \[8\] = '\{[join $bits {, }]\};"
lappend lines ""
lappend lines "  // Ring link leaving router r on port k is stretched and has a station"
lappend lines "  localparam bit STRETCHED \[8\]\[4\] = '\{"
set rows {}
foreach router $routers {
  set bits {}
  foreach port $ring_ports { lappend bits [sv_bit [dict get $stretched $router $port]] }
  lappend rows "    '\{[join $bits {, }]\}"
}
lappend lines [join $rows ",\n"]
lappend lines "  \};"
lappend lines ""
lappend lines "endpackage"

set handle [open [file join $root rtl fabric cnoc_site_pkg.sv] w]
puts $handle [join $lines "\n"]
close $handle

# ----------------------------------------------------------------------------
# Write the layout table
# ----------------------------------------------------------------------------

proc um {value} { format %.3f $value }

set lines {}
lappend lines "# ============================================================================"
lappend lines "# site_table.tcl : tile sites, orientations and outline"
lappend lines "# ============================================================================"
lappend lines "# Generated by flow/fabric/sites.tcl; do not edit by hand."
lappend lines ""
lappend lines "set fabric_tile_width   [um $tile_width]"
lappend lines "set fabric_tile_height  [um $tile_height]"
lappend lines "set fabric_pitch        {[um $pitch_x] [um $pitch_y]}"
lappend lines "set fabric_channel      {[um $channel_x] [um $channel_y]}"
lappend lines "set fabric_margins      {[um $margin_west] [um $margin_east] [um $margin_south] [um $margin_north]}"
lappend lines "set fabric_strip        [um $strip]"
lappend lines "set fabric_die          {0.000 0.000 [um $die_width] [um $die_height]}"
lappend lines "set fabric_notch        {[um $notch_x] [um $notch_y] [um $die_width] [um $die_height]}"
lappend lines ""
lappend lines "# router {instance column row orientation x y local_channel ring0 ring1 ring2 ring3}"
lappend lines "set fabric_sites \{"
foreach router $routers {
  lassign [dict get $site_of $router] column row
  lassign [site_origin [dict get $site_of $router]] x y
  set ring_roles {}
  foreach port $ring_ports { lappend ring_roles [dict get $port_role $router $port] }
  lappend lines [format "  %d {u_tile%d %d %d %-2s %8s %8s %d %s}" $router $router $column $row \
    [dict get $best_orient $router] [um $x] [um $y] [dict get $local_channel $router] $ring_roles]
}
lappend lines "\}"

set handle [open [file join $root flow fabric site_table.tcl] w]
puts $handle [join $lines "\n"]
close $handle

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts [format "%-7s %-6s %-6s %-16s %-16s %-16s %-16s %s" router site orient ring0 ring1 ring2 ring3 local]
foreach router $routers {
  set cells {}
  foreach port $ring_ports {
    set role [dict get $port_role $router $port]
    set note [expr {[dict exists $facing_ends $router $role] ? "faces" : ([dict get $stretched $router $port] ? "stretched" : "detour")}]
    lappend cells "$role $note"
  }
  puts [format "%-7s %-6s %-6s %-16s %-16s %-16s %-16s %s" r$router \
    ([join [dict get $site_of $router] ,]) [dict get $best_orient $router] {*}$cells \
    [expr {[dict get $local_channel $router] ? "channel" : "outline"}]]
}
puts "facing links: $facing_count of [llength $links], local ports on the outline: $outline_count of 8"
puts "total pin-to-pin length: [format %.1f $total_length] um"
puts "die: [um $die_width] x [um $die_height] um, notch from ([um $notch_x], [um $notch_y])"
puts "channels: [um $channel_x] um between columns, [um $channel_y] um between rows"
