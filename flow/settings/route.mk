# Routing settings

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
