VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slices_moved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 620000 190000 ) ;
REGIONS 2 ;
    - lane_0 ( 202176 90180 ) ( 221778 125010 ) + TYPE FENCE ;
    - lane_1 ( 221778 90180 ) ( 241380 125010 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 7 ;
    - g_lane\[0\].u_lane.input_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + FIXED ( 202716 90180 ) N ;
    - g_lane\[0\].u_lane.product_sum\[1\]\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + FIXED ( 206604 95310 ) FS ;
    - g_lane\[0\].u_lane.accumulator\[0\]\[18\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + FIXED ( 215190 119340 ) N ;
    - g_lane\[1\].u_lane.input_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + FIXED ( 222318 90180 ) N ;
    - g_lane\[1\].u_lane.product_sum\[1\]\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + FIXED ( 226260 95310 ) FS ;
    - g_lane\[1\].u_lane.result\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + FIXED ( 238680 109350 ) FS ;
    - _1234_ NAND2xp5_ASAP7_75t_R + PLACED ( 210000 100000 ) N ;
END COMPONENTS
GROUPS 2 ;
    - lane_0 g_lane\[0\].u_lane.input_valid$_DFF_P_ g_lane\[0\].u_lane.product_sum\[1\]\[3\]$_DFFE_PP_ g_lane\[0\].u_lane.accumulator\[0\]\[18\]$_DFFE_PP_ _1234_ + REGION lane_0 ;
    - lane_1 g_lane\[1\].u_lane.input_valid$_DFF_P_ g_lane\[1\].u_lane.product_sum\[1\]\[3\]$_DFFE_PP_ g_lane\[1\].u_lane.result\[7\]$_DFFE_PP_ + REGION lane_1 ;
END GROUPS
END DESIGN
