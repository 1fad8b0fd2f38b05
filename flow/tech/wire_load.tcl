# Written by scripts/fit_tables.py wire-load from the placement database of
# run F7 (commit f5903dd) by scripts/net_wire_caps.tcl (74747 nets); not to be
# edited by hand.
#
# WIRE LOAD BY LOAD COUNT
# Median wire capacitance in fF of the nets with each load count, as the
# placement estimate gives it at SS, and above the table a line fitted to
# the 736 nets with more than 26 loads, starting from the last entry.
#
#   loads  wire fF    nets
#       1    0.099   38820
#       2    0.289   20416
#       3    1.024    8899
#       4    1.616    1795
#       5    2.291    1317
#       6    2.344     639
#       7    2.215     353
#       8    3.088     325
#       9    3.376     193
#      10    3.128     192
#      11    3.454     151
#      12    3.640     131
#      13    3.628     110
#      14    3.480      91
#      15    5.484      72
#      16   10.036     112
#      17    7.268      89
#      18    7.593      72
#      19    8.825      51
#      20    7.862      29
#      21    6.735      22
#      22    6.873      22
#      23    7.717      25
#      24    8.916      33
#      25    8.998      30
#      26    9.458      22
set wire_load_table {
      1   0.099
      2   0.289
      3   1.024
      4   1.616
      5   2.291
      6   2.344
      7   2.215
      8   3.088
      9   3.376
     10   3.128
     11   3.454
     12   3.640
     13   3.628
     14   3.480
     15   5.484
     16  10.036
     17   7.268
     18   7.593
     19   8.825
     20   7.862
     21   6.735
     22   6.873
     23   7.717
     24   8.916
     25   8.998
     26   9.458
}
set wire_load_last 10.980
set wire_load_slope 0.0501
