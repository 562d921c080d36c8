VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kingklip_roi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2000 1350 FS DO 2900 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2000 1620 N DO 2900 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_roi_out.u_buffer.u_macro fakeram7_64x256 + FIXED ( 160000 1600 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2000 1350 ) FS ;
- u_roi_out.valid DFFHQNx1_ASAP7_75t_R + PLACED ( 150000 1350 ) FS ;
- u_cfg_regs.ready DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 1620 ) N ;
END COMPONENTS
PINS 5 ;
- mv_tvalid + NET mv_tvalid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 50000 49930 ) N ;
- roi_tvalid + NET roi_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 150000 70 ) N ;
- cfg_awvalid + NET cfg_awvalid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -70 -12 ) ( 70 12 ) + PLACED ( 70 25000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M9 ( -800 -23000 ) ( 800 23000 ) + FIXED ( 20000 25000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER M9 ( -800 -23000 ) ( 800 23000 ) + FIXED ( 60000 25000 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2000 1890 ) ( 198000 1890 )
    NEW M8 1600 + SHAPE STRIPE ( 2000 20000 ) ( 198000 20000 )
    NEW M9 1600 + SHAPE STRIPE ( 20000 2000 ) ( 20000 48000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2000 1350 ) ( 198000 1350 )
    NEW M8 1600 + SHAPE STRIPE ( 2000 30000 ) ( 198000 30000 )
    NEW M9 1600 + SHAPE STRIPE ( 60000 2000 ) ( 60000 48000 ) ;
END SPECIALNETS
NETS 3 ;
- mv_tvalid ( PIN mv_tvalid ) ( u_cfg_regs.ready D ) ;
- roi_tvalid ( PIN roi_tvalid ) ( u_roi_out.valid QN ) ;
- cfg_awvalid ( PIN cfg_awvalid ) ;
END NETS
END DESIGN
