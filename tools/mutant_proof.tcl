# Equivalence proofs of surviving mutants

# Usage: tclsh tools/mutant_proof.tcl JOBS WORK [NAME...]
# Jobs marked open run only when named. An undecided proof fails.
package require json
lassign $argv jobs_file work
set only [lrange $argv 2 end]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set sram_models [list \
    $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v]

set channel [open $jobs_file]
set jobs [json::json2dict [read $channel]]
close $channel

# Work in the real folder: the checker refuses paths through links
set work [file normalize $work]
file mkdir $work

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Run one checker job in its folder and return its verdict
proc prove {folder name job_text} {
    write_file $folder/$name.yaml $job_text
    set here [pwd]
    cd $folder
    set status [catch {exec eqcheck --config $name.yaml > $name.log 2>@1} message options]
    cd $here
    set code 0
    if {$status} {
        set code [lindex [dict get $options -errorcode] end]
    }
    if {[regexp -line {Verdict: (.*)$} [read_file $folder/$name.log] -> line]} {
        puts "  $line"
    } else {
        puts "  no verdict in $folder/$name.log"
    }
    if {$code == 1 && [file exists $folder/$name.json]} {
        set report [json::json2dict [read_file $folder/$name.json]]
        puts "  [dict get $report why]"
    }
    switch -- $code {
        0 {return equal}
        1 {return differ}
        2 {return undecided}
        default {return error}
    }
}

# Copy the unit's sources twice, mutate one copy, and give one instance
# a module of its own where the job asks for it
proc prepare {job folder} {
    set files [dict get $job files]
    file delete -force $folder
    foreach side {gold mutant} {
        file mkdir $folder/in/$side/rtl
        foreach file [list {*}$files {*}[glob rtl/*.vh]] {
            file copy $file $folder/in/$side/rtl/
        }
    }
    exec patch -s -p1 -d $folder/in/mutant -i [file normalize [dict get $job patch]]

    foreach side {gold mutant} {
        set sources {}
        foreach file $files {
            lappend sources $folder/in/$side/$file
        }
        if {[dict exists $job apart]} {
            lassign [dict get $job apart] instance module
            set found 0
            foreach file $sources {
                set text [read_file $file]
                if {[regsub "(^|\n)module $module\\M" $text "\\1module ${module}_apart" copy]} {
                    write_file [file rootname $file]_apart.v $copy
                    lappend sources [file rootname $file]_apart.v
                }
                if {[regsub "\\m${module}(\\s+${instance}\\s*\\()" $text "${module}_apart\\1" text]} {
                    write_file $file $text
                    incr found
                }
            }
            if {$found != 1} {
                error "instance $instance of $module found $found times"
            }
        }
        dict set result $side $sources
    }
    return $result
}

proc run_job {job folder} {
    global threads cell_lib sram_lib sram_models
    set top [dict get $job top]
    set clocks [dict get $job clocks]
    set sources [prepare $job $folder]

    # Read the boxes, and the SRAM either as a box at its pins or as the
    # kit's model where the mutant touches a pin that the model reads
    set read_options {}
    foreach box [dict get $job boxes] {
        lappend read_options --blackbox $box
    }
    set libs [list $cell_lib]
    set synth_options {}
    if {[dict get $job sram] eq "model"} {
        foreach model $sram_models {
            lappend read_options -v $model
        }
        lappend synth_options --mem-max-bits 32768
    } else {
        lappend libs $sram_lib
    }
    foreach lib $libs {
        lappend read_options --lib $lib
    }

    # Write references of both copies and a netlist of the mutated one
    foreach side {gold mutant} {
        exec gatesyn ref --top $top {*}$read_options -I $folder/in/$side/rtl \
            -o $folder/in/$side.ref.v --findings $folder/in/$side.findings \
            {*}[dict get $sources $side] > $folder/ref_$side.log 2>@1
    }
    exec gatesyn --top $top {*}$read_options -I $folder/in/mutant/rtl --threads $threads \
        --same-polarity --registers keep {*}$synth_options --stages $folder/in/stages \
        -o $folder/in/mutant.net.v {*}[dict get $sources mutant] > $folder/synth.log 2>@1
    puts "  wrote both references and the mutated netlist"

    # Hold the reset for four ticks of a single clock. With a second
    # clock the checker counts ticks of both together, one round of each.
    set resets {}
    dict for {port level} [dict get $job resets] {
        lappend resets "$port: $level"
    }
    set setup ""
    if {[llength $resets]} {
        set mode reset
        append setup "reset: {[join $resets {, }]}\n"
        if {[llength $clocks] > 1} {
            append setup "reset_cycles: 1\nsettle_on: two_clocks\n"
        } else {
            append setup "reset_cycles: 4\n"
        }
    } else {
        set mode strict
    }
    set constants {}
    dict for {port level} [dict get $job constants] {
        lappend constants "$port: $level"
    }
    if {[llength $constants]} {
        append setup "constants: {[join $constants {, }]}\n"
    }
    if {[llength $clocks] > 1} {
        append setup "control_rule: off\n"
    }

    # Take a reset release as clear of the clock edges, which sign-off's
    # recovery and removal checks hold it to
    if {[dict exists $job reset_between_edges] && [dict get $job reset_between_edges]} {
        append setup "race: hold\n"
    }

    # Let an unknown of a reference match any value where it has one
    set golden_x free
    foreach side {gold mutant} {
        if {[regexp -line {^(x|undriven|full_case|parallel_case)\M} [read_file $folder/in/$side.findings]]} {
            set golden_x dont_care
        }
    }
    set lib_list '[join $libs "', '"]'
    append setup "liberty_files: \[$lib_list\]\n"
    append setup "verilog_design1_top: $top\nverilog_design2_top: $top\n"
    append setup "golden_x: $golden_x\ncoarse_cells: true\n"
    append setup "clock: \['[join $clocks "', '"]'\]\n"
    append setup "hints: \['in/stages'\]\nthreads: $threads\n"

    # Prove the mutated netlist equal to its own RTL
    set text "input_paths:\n  - \['in/mutant.ref.v', 'in/mutant.ref.v.boxes'\]\n"
    append text "  - \['in/mutant.net.v', 'in/mutant.ref.v.boxes'\]\n"
    append text "mode: replace\n" $setup "budget_wall_s: 600\nreport_json: synthesis.json\n"
    puts "  netlist against the mutated RTL"
    set synthesis [prove $folder synthesis $text]

    # Prove it equal to the unmutated RTL
    set text "input_paths:\n  - \['in/gold.ref.v', 'in/gold.ref.v.boxes'\]\n"
    append text "  - \['in/mutant.net.v', 'in/gold.ref.v.boxes'\]\n"
    append text "mode: $mode\n" $setup "budget_wall_s: [dict get $job budget_s]\nreport_json: mutant.json\n"
    puts "  netlist against the unmutated RTL"
    set verdict [prove $folder mutant $text]
    return [list $synthesis $verdict]
}

set summary {}
set passed 0
set failed 0
foreach job $jobs {
    set name [dict get $job name]
    if {[llength $only] ? ($name ni $only) : [dict exists $job open]} {
        continue
    }
    set expect [dict get $job expect]
    puts "mutant proof $name: [dict get $job mutant]"
    puts "  unit [dict get $job top], expected $expect"
    if {[catch {run_job $job $work/$name} outcome]} {
        puts "  error: $outcome"
        set outcome {error error}
    }
    lassign $outcome synthesis verdict
    if {$synthesis eq "equal" && $verdict eq $expect} {
        set result PASS
        incr passed
    } else {
        set result FAIL
        incr failed
    }
    puts "$result mutant proof $name: $verdict, expected $expect; netlist $synthesis to its own RTL"
    lappend summary [format "%-5s %-9s %-10s %s" $result $name $verdict [dict get $job top]]
}

puts "\nmutant proofs:"
foreach line $summary {
    puts "  $line"
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
