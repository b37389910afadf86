# angle_cfar functional mode, release 1.2
# The changed top of release 1.2 (the spare cell ECO on release 1.1's
# routed top) is timed with release 1.1's functional constraints and one
# exception of its own.

source [file join [file dirname [info script]] angle_cfar_func.sdc]

# Write data through the zero check of STRIDE to the read data register
# From release 1.2 a STRIDE write whose merged value is 0 is refused. The
# zero check reaches the read multiplexer at two pins: the low byte's write
# select (_05859_/B, which the ECO moved onto the check) and the check's
# input to param_error's next value (spare_c41_a21oi_1_8/A2, whose A1 is
# the STRIDE write decode). Both carry it only in the data phase of a
# STRIDE write, and that data phase has a wait state: HREADYOUT is low, so
# HREADY is low, no address phase is taken, and the read data register
# loads 0 whatever the check gives. Setup on these paths is false. The
# testbench asserts at every fclk edge that HREADYOUT is low exactly in the
# data phase of a STRIDE write and that no address phase is taken there,
# and make spare-eco-false-path proves with Z3 on the changed layout's
# netlist that, while a low HREADYOUT comes with a low HREADY, no write data
# bit reaches a read data register through these pins. Hold stays checked,
# and the write data's other paths to the read data register (a read in the
# data phase of any other write) stay timed. The pins are those of the
# ECO's mapping, and the proof fails if a new mapping moves them.
set_false_path -setup -from [get_ports {ahb_wdata[*]}] \
    -through [get_pins {_05859_/B spare_c41_a21oi_1_8/A2}] \
    -to [get_pins {u_ahb_regs.ahb_rdata*/D}]
