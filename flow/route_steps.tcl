# Detailed routing in steps, with larger regions in the passes that route every region
#
# The detailed router cuts the die into square regions of SIZE gcells and routes them in four
# checkerboard groups, each written back in batches of at most 1,024 regions. A region that it
# has routed keeps its memory until its batch is written back, and that memory follows the
# region's extended box: the region plus the router's 2 um margin on each side. With this
# block's 570 nm gcells and the router's own size of 7 gcells, a region is 4.0 um and its box
# 8.0 um square; a group is about 870 regions and one batch, so the router held a quarter of
# the die's regions at once, each with a margin larger than itself, and its first iteration
# reached about 46 GB (route_memory in signoff/pending gives each run's peak). Smaller regions
# made it worse: with 3 gcells the router held 1,024 regions of 5.7 um boxes a batch, and 29.9 GB
# at 10% of its first iteration, where its own size had held 18.0 GB (runs/r27_route_memory.rst,
# runs/r18_route_threads.rst). Larger regions carry less margin for the same area: here the
# passes that route every region, where the router visits every region of the die, use regions
# of ROUTE_ALL_SIZE gcells. The other passes visit only the regions that hold a violation and
# keep the router's sizes.
#
# The router runs its iteration table itself unless it is started with -single_step_dr. The
# table below is the router's (FlexDR's strategy, OpenROAD 26Q2), with its route-shape cost of
# 8 and marker cost of 32, stepped one iteration at a time by drt::detailed_route_step_drt. As
# in the router's own loop, a block that already holds wires (an ECO, or a route after antenna
# repair) routes its first three passes incrementally, and the steps stop at the first
# iteration that leaves no violation or at -droute_end_iter. Two things of the router's loop
# are not repeated: it widens later regions by up to 18 gcells after an iteration in which a
# region was congested, a state that it does not report, where these steps keep the table's
# sizes; and it routes every pass over all regions incrementally when a net is marked fixed,
# which the flow's scripts never do.

namespace eval route_steps {
  # size offset maze_end drc_cost marker_cost fixed_shape_cost marker_decay ripup follow_guide
  # ripup: 0 violations only, 1 every net, 2 near violations
  variable table {
    {7  0  3   8   0    8 0.950 1 1}
    {7 -2  3   8   8    8 0.950 1 1}
    {7 -5  3   8   8    8 0.950 1 1}
    {7  0  8   8  32   16 0.950 0 0}
    {7 -1  8   8  32   16 0.950 0 0}
    {7 -2  8   8  32   16 0.950 0 0}
    {7 -3  8   8  32   16 0.950 0 0}
    {7 -4  8   8  32   16 0.950 0 0}
    {7 -5  8   8  32   16 0.950 0 0}
    {7 -6  8   8  32   16 0.950 0 0}
    {7  0  8  16  32   24 0.950 0 0}
    {7 -1  8  16  32   24 0.950 0 0}
    {7 -2  8  16  32   24 0.950 0 0}
    {7 -3  8  16  32   24 0.950 0 0}
    {7 -4  8  16  32   24 0.950 0 0}
    {7 -5  8  16  32   32 0.950 0 0}
    {7 -6  8  16  32   32 0.950 0 0}
    {7 -3  8   8  32   32 0.950 1 0}
    {7  0  8  32  32   32 0.950 0 0}
    {7 -1  8  32  32   32 0.950 0 0}
    {7 -2  8  32  32   80 0.950 0 0}
    {7 -3  8  32  32   80 0.950 0 0}
    {7 -4  8  32  32   80 0.950 0 0}
    {7 -5  8   8  32   80 0.950 2 0}
    {7 -6  8  32  32   80 0.950 0 0}
    {5 -2  8   8  32   80 0.950 1 0}
    {7  0  8  64  64   80 0.950 0 0}
    {7 -1  8  64  64   80 0.950 0 0}
    {7 -2  8  64  64   80 0.950 0 0}
    {7 -3  8  64  64   80 0.950 0 0}
    {7 -4  8   8  32  400 0.950 2 0}
    {7 -5  8  64  64  400 0.950 0 0}
    {7 -6  8  64  64  400 0.950 0 0}
    {3 -1  8   8  32  400 0.950 1 0}
    {7  0  8 128 128  400 0.950 0 0}
    {7 -1  8 128 128  400 0.950 0 0}
    {7 -2  8 128 128  400 0.950 0 0}
    {7 -3  8   8  32  400 0.950 2 0}
    {7 -4  8 128 128  400 0.950 0 0}
    {7 -5  8 128 128  400 0.950 0 0}
    {7 -6  8 128 128  800 0.990 0 0}
    {3 -2  8   8  32  800 0.990 1 0}
    {7  0 16 128 128  800 0.990 0 0}
    {7 -1 16 128 128  800 0.990 0 0}
    {7 -2 16   8  32  800 0.990 2 0}
    {7 -3 16 128 128  800 0.990 0 0}
    {7 -4 16 128 128  800 0.990 0 0}
    {7 -5 16 128 128  800 0.990 0 0}
    {7 -6 16 128 128  800 0.990 0 0}
    {3  0  8   8  32  800 0.990 1 0}
    {7  0 32 256 256  800 0.999 0 0}
    {7 -1 32   8  32  800 0.999 2 0}
    {7 -2 32 256 256  800 0.999 0 0}
    {7 -3 32 256 256  800 0.999 0 0}
    {7 -4 32 256 256  800 0.999 0 0}
    {7 -5 32 256 256  800 0.999 0 0}
    {7 -6 32 256 256  800 0.999 0 0}
    {3 -1  8   8  32  800 0.999 1 0}
    {7  0 64   8  32  800 0.999 2 0}
    {7 -1 64 512 512  800 0.999 0 0}
    {7 -2 64 512 512  800 0.999 0 0}
    {7 -3 64 512 512  800 0.999 0 0}
    {7 -4 64 512 512  800 0.999 0 0}
    {7 -5 64 512 512  800 0.999 0 0}
    {7 -6 64 512 512  800 0.999 0 0}
  }
}

# The router's own command, also where a hook has put a wrapper in its place
proc route_steps::router {} {
  if { [info commands ::route_steps_detailed_route] ne "" } {
    return ::route_steps_detailed_route
  }
  return ::detailed_route
}

# Whether the block holds wires already (the router then routes its first passes incrementally)
proc route_steps::has_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
      return 1
    }
  }
  return 0
}

# The resident and peak memory of this process, in GB of 10^9 bytes
proc route_steps::memory {} {
  set rss ""
  set peak ""
  set status [open /proc/self/status]
  foreach line [split [read $status] "\n"] {
    if { [regexp {^VmRSS:\s+(\d+) kB} $line -> kb] } {
      set rss [format %.1f [expr { $kb / 1e6 }]]
    } elseif { [regexp {^VmHWM:\s+(\d+) kB} $line -> kb] } {
      set peak [format %.1f [expr { $kb / 1e6 }]]
    }
  }
  close $status
  if { $rss eq "" || $peak eq "" } {
    error "Route steps: no VmRSS or VmHWM in /proc/self/status"
  }
  return [list $rss $peak]
}

# Route in detail with the arguments of detailed_route
proc route_in_steps { args } {
  if { ![info exists ::env(ROUTE_ALL_SIZE)] || ![string is integer -strict $::env(ROUTE_ALL_SIZE)]
       || $::env(ROUTE_ALL_SIZE) < 3 || $::env(ROUTE_ALL_SIZE) > 25 } {
    error "Route steps: ROUTE_ALL_SIZE must be a whole number of gcells from 3 to 25"
  }
  set all_size $::env(ROUTE_ALL_SIZE)
  set end_iteration 64
  set index [lsearch -exact $args -droute_end_iter]
  if { $index >= 0 } {
    set end_iteration [lindex $args [expr { $index + 1 }]]
    set args [lreplace $args $index [expr { $index + 1 }]]
  }
  if { ![string is integer -strict $end_iteration] || $end_iteration < 1 || $end_iteration > 64 } {
    error "Route steps: -droute_end_iter $end_iteration is not a whole number from 1 to 64"
  }
  set incremental [route_steps::has_wires]
  puts "Route steps: passes over every net in regions of $all_size gcells,\
    [expr { $incremental ? {the first three incrementally} : {from no wires} }],\
    up to iteration $end_iteration"
  [route_steps::router] {*}$args -single_step_dr
  set iteration 0
  foreach step $route_steps::table {
    if { $iteration > $end_iteration } {
      break
    }
    lassign $step size offset maze_end drc_cost marker_cost fixed_cost decay ripup follow
    if { $ripup == 1 } {
      if { $incremental && $iteration <= 2 } {
        set ripup 3
      }
      # The table's offset shifts the regions' edges between passes; it is scaled with the
      # region so that the passes still cut the die at different gcells.
      set offset [expr { -round(-$offset * double($all_size) / $size) }]
      set size $all_size
    }
    drt::detailed_route_step_drt $size $offset $maze_end $drc_cost $marker_cost $fixed_cost \
      $decay $ripup $follow
    set violations [detailed_route_num_drvs]
    lassign [route_steps::memory] rss peak
    puts "Route steps: iteration $iteration (size $size, offset $offset, ripup $ripup)\
      left $violations violations; memory $rss GB, peak $peak GB"
    if { $violations == 0 } {
      break
    }
    incr iteration
  }
  drt::step_end
  lassign [route_steps::memory] rss peak
  puts "Route steps: done after iteration $iteration with [detailed_route_num_drvs] violations;\
    peak memory $peak GB"
}
