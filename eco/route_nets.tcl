set_thread_count $::env(ECO_THREADS)

# READ
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

# CHANGED NETS
set changed [dict create]
set stream [open $::env(ECO_CHANGED_NETS)]
foreach name [split [read $stream] "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in $::env(ECO_PATCHED_DEF)"
  }
  if {[$net getWire] ne "NULL" || [$net isSpecial]} {
    error "changed net $name still has wiring or is special in the patched DEF"
  }
  dict set changed [$net getName] $net
}
close $stream
if {[dict size $changed] == 0} {
  error "no net in $::env(ECO_CHANGED_NETS)"
}
puts "eco: [dict size $changed] changed nets"

# HELD NETS
# detailed_route moves the regular wires of other nets to make way, FIXED or
# dont_touch alike. Every other net is therefore made special, its wire
# copied shape by shape into special wiring, which the router keeps as it is.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_nets 0
set held_shapes 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  } else {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held_nets
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets without wiring are not in the list: [lrange $unrouted 0 9]"
}
puts "eco: $held_nets nets held as special wiring, $held_shapes shapes"

# GLOBAL ROUTING
# The platform's layer range and adjustment, which the DEF does not carry
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose

# DETAILED ROUTING
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1

# CHECKS
set routed_count [llength [$block getInsts]]
if {$routed_count != $cell_count} {
  error "the router changed the cell count from $cell_count to $routed_count"
}
if {![design_is_routed -verbose]} {
  error "changed nets are left unrouted"
}
drt::check_drc -output_file $::env(ECO_CHECK_REPORT)

write_def $::env(ECO_ROUTED_DEF)
