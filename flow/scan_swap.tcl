# Scan flops and clock gate test pins

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
foreach {plain scan} $twins {
    set twin($plain) [$db findMaster $scan]
}

# Every plain flop becomes its scan twin
# The twin has two more pins, which swapMaster refuses, so each flop is made anew under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists twin($master)]} continue
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$term getMTerm] getName] [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin($master) $name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_en
    # SCD reads the flop's own Q until the chains are stitched after global placement. That puts the
    # chain's load on Q already and needs no tie cells.
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    incr swapped
}

# Inferred clock gates come with the test pin tied low; every gate must open under scan_en.
set gates 0
set retied 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    incr gates
    set test [$inst findITerm SCE]
    if {[$test getNet] ne "NULL" && [[$test getNet] getName] eq [$scan_en getName]} continue
    $test disconnect
    $test connect $scan_en
    incr retied
}

# Tie cells left without a load
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
        break
    }
}
puts "scan: $swapped flops swapped to scan twins, $retied of $gates clock gates moved to scan_en, $removed tie cells removed"
