# Layout stage wrapper

# End each stage on its own checks only: the flow's scripts stop on their
# own faults, and timing is judged after the clock tree.
switch -- $::env(STAGE) {
    pdn          {check_run power_grid}
    place_detail {check_run placement}
    default      {check_run {}}
}

source $::env(STAGE_SCRIPT)
