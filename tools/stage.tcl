# Layout stage wrapper

# End each stage on its own checks only: the flow's scripts stop on their
# own faults, and timing is judged after the clock tree.
switch -- $::env(STAGE) {
    pdn          {check_run power_grid}
    place_detail {check_run placement}
    default      {check_run {}}
}

# Options that only this router has, by command
# The tree builder would otherwise spend skew on timing and copy the root
# muxes, which must stay one cell each.
proc tool_options {command} {
    switch -- $command {
        clock_tree_synthesis {return [list -max_skew $::cts_max_skew -no_gate_clones]}
        default              {return {}}
    }
}

# Commands that only this router has, at fixed points of a stage
# Its repair also buffers nets against crosstalk, which no limit asks for
# and which crowds the top's routing, so that cure is turned off. After
# detailed routing its own repair extracts, repairs and routes again, with
# its timing counting switching neighbours by the level's repair_coupling
# and the hold margin for that, and keeps the level's fill_share of the
# period in hand for the metal fill that follows, and aims the level's
# coupled_setup_margin over the target, in at most coupled_repair_rounds
# rounds. At coupled_repair_effort high it also takes its extra rounds
# and a round for any gain. Its rounds extract every net exactly, since
# with the others priced quickly the lane's rounds ended 0.05 ns kinder
# in hold than the full extraction after them (run 31). For the crosstalk
# estimate its timing counts them by the factor in COUPLING (1 leaves them
# out, 2 is its full model).
proc tool_hook {point} {
    switch -- $point {
        before_repair {set_signoff_parts -noise_cures 0}
        coupled_timing {set_signoff_aim -plain -coupling $::env(COUPLING)}
        after_route   {
            set_signoff_aim -plain -coupling $::repair_coupling
            set effort {}
            if {$::coupled_repair_effort eq "high"} {
                set effort {-more_rounds -all_gains}
            }
            repair_routed_timing {*}$effort -rounds $::coupled_repair_rounds -setup_margin $::coupled_setup_margin \
                -hold_margin $::coupled_hold_margin -fill_share $::fill_share \
                -extract_args [list -ext_model_file $::rcx_rules -exact] \
                -design_args [list -cap_margin $::design_margin -slew_margin $::design_margin]
        }
    }
}

source $::env(STAGE_SCRIPT)
