source flow/open.tcl
set source $::env(HANDOFF_SOURCE)
set mode $::env(HANDOFF_MODE)
read_db $source/6_final.odb

# The port budgets count from the mean clock arrival of the routed tree, so the
# parasitics are read before the constraints, as in the timing stage.
foreach corner {slow typical fast} {
  read_spef -corner $corner $source/6_final_$corner.spef
}
set ::clock_tree_built 1
read_constraints constraints/shrew_sbc_$mode.sdc
set_propagated_clock [all_clocks]

foreach clock {core_clk apb_clk} {
  foreach corner {slow typical fast} {
    puts [format "mean arrival %s %s %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}

write_sdc -no_timestamp -digits 4 $::env(HANDOFF)/shrew_sbc_$mode.sdc
