# Twiddle check ECO settings

# Chain neighbour
# The new flops enter the scan chain just ahead of this flop, and take its clock leaf
# and scan enable, so that they hang on an ungated leaf beside the registers they feed.
set ECO_CHAIN_NEIGHBOUR {u_ingress.report_start$_SDFFE_PP0P_}

# Window of the new cells
# Fillers and decaps are taken out of a window around the changed registers until it
# holds this many times the new cells' area, so that the legalizer has room beside them.
set ECO_WINDOW_ROOM 3.0
set ECO_WINDOW_STEP 1.08
