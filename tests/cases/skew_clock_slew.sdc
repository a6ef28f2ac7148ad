source constraints/pfe_channel.sdc

# a clock path limit below the slew that any tree reaches, so the skew check must fail on it
set_max_transition 5 -clock_path [get_clocks clk]
