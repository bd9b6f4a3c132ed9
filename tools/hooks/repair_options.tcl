# laypnr's repair weighs each step's area against its gain; a speed grade's settings may raise the
# price it pays for a share of the period (set_opt_config -area_per_period)
if {[info exists area_per_period]} {
  set_opt_config -area_per_period $area_per_period
}
