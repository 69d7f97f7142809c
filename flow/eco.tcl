# Routed database ECO

set flow [file dirname [file normalize [info script]]]
set input $::env(ZSU_ECO_INPUT)
set output $::env(ZSU_ECO_OUTPUT)
set work $::env(ZSU_ECO_WORK)
set threads [ord::thread_count]
file mkdir $work
file delete -force {*}[glob -nocomplain $work/round* $work/held.txt]

# Run one step in an OpenROAD session of its own
# A database cannot be read twice in one session, so each round, and the first ranking of the routed
# database, runs apart. A step that stops with an error leaves no rank.
proc zsu_eco_step {round base stem} {
    set log $::work/round$round.log
    puts "eco: round $round starts from $base, log $log"
    set failed [catch {exec env ZSU_ECO_ROUND=$round ZSU_ECO_BASE=$base ZSU_ECO_BASE_STEM=$stem \
        ZSU_ECO_WORK=$::work openroad -no_init -no_splash -exit -threads $::threads $::flow/eco_round.tcl \
        > $log 2>@1} message]
    catch {exec grep -h "^eco: " $log >@ stdout}
    if {$failed || ![file isfile $::work/round$round.rank]} {
        puts "eco: round $round stopped without a rank: [lindex [split $message \n] 0]"
        return {}
    }
    set channel [open $::work/round$round.rank]
    set rank [read $channel]
    close $channel
    return $rank
}

# Compare two ranks
# Fewer kinds of failing check win, then the better worst slack, by at least 1 ps.
proc zsu_eco_better {rank best} {
    set count [llength [dict get $rank failing]]
    set best_count [llength [dict get $best failing]]
    if {$count != $best_count} {
        return [expr {$count < $best_count}]
    }
    return [expr {[dict get $rank worst] > [dict get $best worst] + 0.001}]
}

# Rank the routed database
set best [zsu_eco_step 0 $input ""]
if {$best eq ""} {
    error "the routed database could not be ranked, see $work/round0.log"
}
set best_round 0
set best_odb $input

# Repair in rounds and keep the best
# Each round repairs the best database so far on its extraction, routes, and is ranked on its own
# extraction. A round that does not improve the rank is dropped, and the nets and cells that it changed are
# held in the rounds after it. The ECO stops when nothing fails, after five rounds, after two dropped
# rounds in a row, or when a round stops with an error.
set dropped 0
set rounds 0
for {set round 1} {$round <= 5 && [llength [dict get $best failing]] && $dropped < 2} {incr round} {
    set rank [zsu_eco_step $round $best_odb $work/round$best_round]
    set rounds $round
    if {$rank eq ""} {
        break
    }
    if {[zsu_eco_better $rank $best]} {
        set best $rank
        set best_round $round
        set best_odb $work/round$round.odb
        set dropped 0
        puts "eco: round $round kept"
        continue
    }
    incr dropped
    exec cat $work/round$round.changed >> $work/held.txt
    puts "eco: round $round dropped, its changes held in later rounds"
}

# Write the best database
file copy -force $best_odb $output
set failing [dict get $best failing]
if {[llength $failing]} {
    puts [format "eco: WARNING the best database, round %d, still fails %s (worst slack %.3f ns)" \
        $best_round [join $failing ", "] [dict get $best worst]]
}
puts [format "eco: finished after %d rounds, wrote round %d to %s, %d failing checks, worst slack %.3f ns" \
    $rounds $best_round $output [llength $failing] [dict get $best worst]]
