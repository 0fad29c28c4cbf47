# laypnr prices area against period in its repairs. At its default it stopped repairing setup after the clock
# tree with the clock missed by 0.3 ns and much room left in the rows (RSZ-9933), once the gated clock tree had
# moved the register clocks apart. At 20 % of area for 1 % of period, closing the ends within reach and with the
# higher effort, the routed design came to -0.018 ns from -0.462 ns on the same placement, for 5 % more cell area.
set_opt_config -area_per_period 20 -close_reachable 1 -effort high
