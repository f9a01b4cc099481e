
# Interrupt output
# irq joins the APB output group, with the APB's budget from pclk's mean
# arrival.
set_output_delay {*}$apb_clock -max 10.0 [get_ports irq]
set_output_delay {*}$apb_clock -min 0.0 [get_ports irq]
