# Flags that the DEF of the layout the fix starts from does not carry: cells and nets kept from repair, and
# placement status other than PLACED

source flow/settings.tcl
set fix $build/fix
file mkdir $fix
read_db $::env(FIX_START_DB)
set block [ord::get_db_block]
set channel [open $fix/base_flags.tsv w]
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[$inst isDoNotTouch] || $status ne "PLACED"} {
        puts $channel "inst\t[$inst getName]\t[$inst isDoNotTouch]\t$status"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { puts $channel "net\t[$net getName]" }
}
close $channel
puts "fix: flags of [file tail $::env(FIX_START_DB)] written"
