# Before the clock tree: H-tree to the slices, and the nets left to the tree builder

# The platform's clock wire estimate is 51 ohm/um. The H-tree runs on M6 and M7 (12 ohm/um).
set_wire_rc -clock -layers {M6 M7}

# Clock gates
# Synthesis leaves every gate an ICGx1_ASAP7_75t_R. In the slice such a gate took
# 47.5 ps at SS and the SLVT ICGx4 29 ps; the top's gated branches were its latest
# (491 to 564 ps at SS on the first pass, against 475 ps for the ungated registers).
source $::env(KERICHO_ROOT)/flow/common/clock_gates.tcl
resize_clock_gates ICGx4_ASAP7_75t_SL

source [file join [file dirname [info script]] htree.tcl]

# Clock gates below a listed net get a tree only when their own output net is listed too.
proc gated_clock_nets {net} {
  set nets [list [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[gated_clock_nets $output]
      }
    }
  }
  return $nets
}

# The builder gets only the top logic's tap and the ring clock, so it leaves the H-tree alone.
# ORFS reads CTS_ARGS after this hook, in place of the CTS_* settings, so
# those are repeated. -repair_clock_nets stays out, because it would buffer
# the H-tree's long nets as well and stops on their dont_touch (RSZ-3006).
set block [ord::get_db_block]
set builder_nets [concat [gated_clock_nets [$block findNet clknet_clock_tap_top]] \
  [gated_clock_nets [[$block findBTerm ring_clk] getNet]]]
puts "Tree builder nets: [llength $builder_nets]"
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $builder_nets " "]]
