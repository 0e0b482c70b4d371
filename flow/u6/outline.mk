# Outline of the derivative, written by scripts/derive_outline.py from the trial synthesis of run 023 (74,818 cells, 9,307.2 um2 of cells, 11,565.4 um2 of macros)
# cells and macros 20872.6 um2 over an L of 39382.0 um2: starting utilization 0.5300
# box 45802.7 um2, notch 66.798 x 96.120 um
export DIE_WIDTH_UM := 166.968
export DIE_HEIGHT_UM := 274.320
export NOTCH_X_UM := 100.170
export NOTCH_Y_UM := 96.120
