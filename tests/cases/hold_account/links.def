VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 8 ;
    - clkbuf_root BUFx4_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - gate_one ICGx2_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - gate_two ICGx2_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - clkbuf_two BUFx4_ASAP7_75t_L + PLACED ( 500 540 ) N ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 1000 270 ) N ;
    - second\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 2000 540 ) FS ;
    - hold7 BUFx2_ASAP7_75t_L + PLACED ( 2500 810 ) N ;
    - third SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 3000 810 ) N ;
    - fourth SDFHx1_ASAP7_75t_R + FIXED ( 4000 1080 ) FS ;
END COMPONENTS
END DESIGN
