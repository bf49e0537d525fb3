# The hold round's guard on rst_n's split, given a split that gains a delay cell
# GUARD_DB is the database, by default the hold round's own input.

read_db $::env(GUARD_DB)
source flow/eco_lib.tcl
set block [ord::get_db_block]

# rst_n's split, as the hold round finds it
set split NULL
foreach iterm [net_loads [[$block findBTerm rst_n] getNet]] {
  if {[lindex [buffer_kind [$iterm getInst]] 0] eq "buf"} {
    set split [[[$iterm getInst] findITerm X] getNet]
  }
}
if {$split eq "NULL"} {
  error "rst_n reaches no input buffer in $::env(GUARD_DB)"
}
set before [load_names $split]
check_split_loads $split $before

# A delay cell ahead of one load, as hold repair places one
set load [lindex [net_loads $split] 0]
set delay [new_buffer sg13g2_dlygate4sd3_1 guard_case_delay $split [list $load] {*}[iterm_location $load]]
puts "delay cell [$delay getName] put ahead of [[$load getInst] getName]"
check_split_loads $split $before
