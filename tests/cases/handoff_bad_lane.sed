# ----------------------------------------------------------------------------
# handoff_bad_lane.sed : spoiled lane abstract for the hand-off read-back
# ----------------------------------------------------------------------------

# size off the GDS
s/^  SIZE [0-9.]* BY/  SIZE 170 BY/

# frame strobe off the west edge
/^  PIN tx_frame$/,/^  END tx_frame$/s/RECT  0 \([0-9.]*\) [0-9.]* /RECT  2 \1 2.084 /

# one pin dropped
/^  PIN coef_arm$/,/^  END coef_arm$/d

# obstruction above the lane's layers
/^  OBS$/a\
    LAYER M6 ;\
     RECT  0 0 10 10 ;
