# The last PEAKS_LEFT read of eco/peaks_pl1 expects 11 instead of 10
s/^0300000000000000000000540000000a$/0300000000000000000000540000000b/
