# Test case written by tests/gen_chain_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chains_no_lockup ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 24000 ) ;
COMPONENTS 54 ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
    - clockgate_0 ICGx1_ASAP7_75t_R + PLACED ( 22000 0 ) N ;
    - enable_tie TIEHIx1_ASAP7_75t_R + PLACED ( 24000 0 ) N ;
    - u_reset_sync.first_stage$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
    - u_cfg_regs.rdata\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 4000 ) N ;
    - u_unit.data\[0\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 4000 ) N ;
    - out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 30000 4000 ) N ;
    - u_unit.data\[1\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 5080 ) N ;
    - u_unit.data\[1\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 5080 ) N ;
    - out_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 30000 5080 ) N ;
    - u_unit.data\[2\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 6160 ) N ;
    - u_unit.data\[2\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 6160 ) N ;
    - hold_buffer_0 HB1xp67_ASAP7_75t_R + PLACED ( 11000 6160 ) N ;
    - out_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 30000 6160 ) N ;
    - u_unit.data\[3\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 7240 ) N ;
    - u_unit.data\[3\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 7240 ) N ;
    - out_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 30000 7240 ) N ;
    - u_unit.data\[4\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 8320 ) N ;
    - u_unit.data\[4\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 8320 ) N ;
    - out_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 30000 8320 ) N ;
    - u_unit.data\[5\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 9400 ) N ;
    - u_unit.data\[5\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 9400 ) N ;
    - out_buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 30000 9400 ) N ;
    - u_unit.data\[6\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 10480 ) N ;
    - u_unit.data\[6\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 10480 ) N ;
    - out_buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 30000 10480 ) N ;
    - u_unit.data\[7\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 11560 ) N ;
    - u_unit.data\[7\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 11560 ) N ;
    - out_buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 30000 11560 ) N ;
    - u_unit.data\[8\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 12640 ) N ;
    - u_unit.data\[8\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 12640 ) N ;
    - out_buffer_8 BUFx2_ASAP7_75t_R + PLACED ( 30000 12640 ) N ;
    - u_unit.data\[9\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 13720 ) N ;
    - u_unit.data\[9\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 13720 ) N ;
    - out_buffer_9 BUFx2_ASAP7_75t_R + PLACED ( 30000 13720 ) N ;
    - u_unit.data\[10\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 14800 ) N ;
    - u_unit.data\[10\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 14800 ) N ;
    - out_buffer_10 BUFx2_ASAP7_75t_R + PLACED ( 30000 14800 ) N ;
    - u_unit.data\[11\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 15880 ) N ;
    - u_unit.data\[11\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 15880 ) N ;
    - out_buffer_11 BUFx2_ASAP7_75t_R + PLACED ( 30000 15880 ) N ;
    - u_unit.data\[12\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 16960 ) N ;
    - u_unit.data\[12\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 16960 ) N ;
    - out_buffer_12 BUFx2_ASAP7_75t_R + PLACED ( 30000 16960 ) N ;
    - u_unit.data\[13\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 18040 ) N ;
    - u_unit.data\[13\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 18040 ) N ;
    - out_buffer_13 BUFx2_ASAP7_75t_R + PLACED ( 30000 18040 ) N ;
    - u_unit.data\[14\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 19120 ) N ;
    - u_unit.data\[14\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 19120 ) N ;
    - out_buffer_14 BUFx2_ASAP7_75t_R + PLACED ( 30000 19120 ) N ;
    - u_unit.data\[15\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 20200 ) N ;
    - u_unit.data\[15\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 20200 ) N ;
    - out_buffer_15 BUFx2_ASAP7_75t_R + PLACED ( 30000 20200 ) N ;
    - data_tie TIELOx1_ASAP7_75t_R + PLACED ( 26000 0 ) N ;
END COMPONENTS
PINS 36 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
    - clk_cfg + NET clk_cfg + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 105 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0 A ) ( u_reset_sync.first_stage$_DFF_P_ CLK ) ( u_unit.data\[0\]\[1\]$_DFF_P_ CLK ) ( u_unit.data\[2\]\[0\]$_DFF_P_ CLK ) ( u_unit.data\[2\]\[1\]$_DFF_P_ CLK ) ( u_unit.data\[3\]\[0\]$_DFF_P_ CLK ) ( u_unit.data\[3\]\[1\]$_DFF_P_ CLK ) ( u_unit.data\[4\]\[0\]$_DFF_P_ CLK ) ( u_unit.data\[4\]\[1\]$_DFF_P_ CLK ) ( u_unit.data\[5\]\[0\]$_DFF_P_ CLK ) ( u_unit.data\[5\]\[1\]$_DFF_P_ CLK ) ( u_unit.data\[6\]\[0\]$_DFF_P_ CLK ) ( u_unit.data\[6\]\[1\]$_DFF_P_ CLK ) ( u_unit.data\[7\]\[0\]$_DFF_P_ CLK ) ( u_unit.data\[7\]\[1\]$_DFF_P_ CLK ) ( u_unit.data\[8\]\[0\]$_DFF_P_ CLK ) ( u_unit.data\[8\]\[1\]$_DFF_P_ CLK ) ( u_unit.data\[9\]\[0\]$_DFF_P_ CLK ) ( u_unit.data\[9\]\[1\]$_DFF_P_ CLK ) ( u_unit.data\[10\]\[0\]$_DFF_P_ CLK ) ( u_unit.data\[10\]\[1\]$_DFF_P_ CLK ) ( u_unit.data\[11\]\[0\]$_DFF_P_ CLK ) ( u_unit.data\[11\]\[1\]$_DFF_P_ CLK ) ( u_unit.data\[12\]\[0\]$_DFF_P_ CLK ) ( u_unit.data\[12\]\[1\]$_DFF_P_ CLK ) ( u_unit.data\[13\]\[0\]$_DFF_P_ CLK ) ( u_unit.data\[13\]\[1\]$_DFF_P_ CLK ) ( u_unit.data\[14\]\[0\]$_DFF_P_ CLK ) ( u_unit.data\[14\]\[1\]$_DFF_P_ CLK ) ( u_unit.data\[15\]\[0\]$_DFF_P_ CLK ) ( u_unit.data\[15\]\[1\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - clk_cfg ( PIN clk_cfg ) ( u_cfg_regs.rdata\[0\]$_DFFE_PP_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( clockgate_0 SE ) ( u_cfg_regs.rdata\[0\]$_DFFE_PP_ SE ) ( u_unit.data\[0\]\[1\]$_DFF_P_ SE ) ( u_unit.data\[1\]\[0\]$_DFF_P_ SE ) ( u_unit.data\[1\]\[1\]$_DFF_P_ SE ) ( u_unit.data\[2\]\[0\]$_DFF_P_ SE ) ( u_unit.data\[2\]\[1\]$_DFF_P_ SE ) ( u_unit.data\[3\]\[0\]$_DFF_P_ SE ) ( u_unit.data\[3\]\[1\]$_DFF_P_ SE ) ( u_unit.data\[4\]\[0\]$_DFF_P_ SE ) ( u_unit.data\[4\]\[1\]$_DFF_P_ SE ) ( u_unit.data\[5\]\[0\]$_DFF_P_ SE ) ( u_unit.data\[5\]\[1\]$_DFF_P_ SE ) ( u_unit.data\[6\]\[0\]$_DFF_P_ SE ) ( u_unit.data\[6\]\[1\]$_DFF_P_ SE ) ( u_unit.data\[7\]\[0\]$_DFF_P_ SE ) ( u_unit.data\[7\]\[1\]$_DFF_P_ SE ) ( u_unit.data\[8\]\[0\]$_DFF_P_ SE ) ( u_unit.data\[8\]\[1\]$_DFF_P_ SE ) ( u_unit.data\[9\]\[0\]$_DFF_P_ SE ) ( u_unit.data\[9\]\[1\]$_DFF_P_ SE ) ( u_unit.data\[10\]\[0\]$_DFF_P_ SE ) ( u_unit.data\[10\]\[1\]$_DFF_P_ SE ) ( u_unit.data\[11\]\[0\]$_DFF_P_ SE ) ( u_unit.data\[11\]\[1\]$_DFF_P_ SE ) ( u_unit.data\[12\]\[0\]$_DFF_P_ SE ) ( u_unit.data\[12\]\[1\]$_DFF_P_ SE ) ( u_unit.data\[13\]\[0\]$_DFF_P_ SE ) ( u_unit.data\[13\]\[1\]$_DFF_P_ SE ) ( u_unit.data\[14\]\[0\]$_DFF_P_ SE ) ( u_unit.data\[14\]\[1\]$_DFF_P_ SE ) ( u_unit.data\[15\]\[0\]$_DFF_P_ SE ) ( u_unit.data\[15\]\[1\]$_DFF_P_ SE ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_reset_sync.first_stage$_DFF_P_ D ) + USE SIGNAL ;
    - clk_core_buffered ( clkbuf_0 Y ) ( clockgate_0 CLK ) + USE SIGNAL ;
    - gate_enable ( clockgate_0 ENA ) ( enable_tie H ) + USE SIGNAL ;
    - clk_core_gated ( clockgate_0 GCLK ) ( u_unit.data\[1\]\[0\]$_DFF_P_ CLK ) ( u_unit.data\[1\]\[1\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - sync_middle ( u_reset_sync.first_stage$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_cfg_regs.rdata\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - d_0_0 ( u_cfg_regs.rdata\[0\]$_DFFE_PP_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_0_0 ( u_cfg_regs.rdata\[0\]$_DFFE_PP_ QN ) ( u_unit.data\[0\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_0_1 ( u_unit.data\[0\]\[1\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_0_1 ( u_unit.data\[0\]\[1\]$_DFF_P_ QN ) ( out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_unit.data\[1\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_1_0 ( u_unit.data\[1\]\[0\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_1_0 ( u_unit.data\[1\]\[0\]$_DFF_P_ QN ) ( u_unit.data\[1\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_1_1 ( u_unit.data\[1\]\[1\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_1_1 ( u_unit.data\[1\]\[1\]$_DFF_P_ QN ) ( out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( out_buffer_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_unit.data\[2\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_2_0 ( u_unit.data\[2\]\[0\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_2_0 ( u_unit.data\[2\]\[0\]$_DFF_P_ QN ) ( hold_buffer_0 A ) + USE SIGNAL ;
    - d_2_1 ( u_unit.data\[2\]\[1\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - hold_net_0 ( hold_buffer_0 Y ) ( u_unit.data\[2\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - q_2_1 ( u_unit.data\[2\]\[1\]$_DFF_P_ QN ) ( out_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( out_buffer_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_unit.data\[3\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_3_0 ( u_unit.data\[3\]\[0\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_3_0 ( u_unit.data\[3\]\[0\]$_DFF_P_ QN ) ( u_unit.data\[3\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_3_1 ( u_unit.data\[3\]\[1\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_3_1 ( u_unit.data\[3\]\[1\]$_DFF_P_ QN ) ( out_buffer_3 A ) + USE SIGNAL ;
    - scan_out[3] ( out_buffer_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_unit.data\[4\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_4_0 ( u_unit.data\[4\]\[0\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_4_0 ( u_unit.data\[4\]\[0\]$_DFF_P_ QN ) ( u_unit.data\[4\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_4_1 ( u_unit.data\[4\]\[1\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_4_1 ( u_unit.data\[4\]\[1\]$_DFF_P_ QN ) ( out_buffer_4 A ) + USE SIGNAL ;
    - scan_out[4] ( out_buffer_4 Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_unit.data\[5\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_5_0 ( u_unit.data\[5\]\[0\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_5_0 ( u_unit.data\[5\]\[0\]$_DFF_P_ QN ) ( u_unit.data\[5\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_5_1 ( u_unit.data\[5\]\[1\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_5_1 ( u_unit.data\[5\]\[1\]$_DFF_P_ QN ) ( out_buffer_5 A ) + USE SIGNAL ;
    - scan_out[5] ( out_buffer_5 Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_unit.data\[6\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_6_0 ( u_unit.data\[6\]\[0\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_6_0 ( u_unit.data\[6\]\[0\]$_DFF_P_ QN ) ( u_unit.data\[6\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_6_1 ( u_unit.data\[6\]\[1\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_6_1 ( u_unit.data\[6\]\[1\]$_DFF_P_ QN ) ( out_buffer_6 A ) + USE SIGNAL ;
    - scan_out[6] ( out_buffer_6 Y ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_unit.data\[7\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_7_0 ( u_unit.data\[7\]\[0\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_7_0 ( u_unit.data\[7\]\[0\]$_DFF_P_ QN ) ( u_unit.data\[7\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_7_1 ( u_unit.data\[7\]\[1\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_7_1 ( u_unit.data\[7\]\[1\]$_DFF_P_ QN ) ( out_buffer_7 A ) + USE SIGNAL ;
    - scan_out[7] ( out_buffer_7 Y ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_unit.data\[8\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_8_0 ( u_unit.data\[8\]\[0\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_8_0 ( u_unit.data\[8\]\[0\]$_DFF_P_ QN ) ( u_unit.data\[8\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_8_1 ( u_unit.data\[8\]\[1\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_8_1 ( u_unit.data\[8\]\[1\]$_DFF_P_ QN ) ( out_buffer_8 A ) + USE SIGNAL ;
    - scan_out[8] ( out_buffer_8 Y ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_unit.data\[9\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_9_0 ( u_unit.data\[9\]\[0\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_9_0 ( u_unit.data\[9\]\[0\]$_DFF_P_ QN ) ( u_unit.data\[9\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_9_1 ( u_unit.data\[9\]\[1\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_9_1 ( u_unit.data\[9\]\[1\]$_DFF_P_ QN ) ( out_buffer_9 A ) + USE SIGNAL ;
    - scan_out[9] ( out_buffer_9 Y ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_unit.data\[10\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_10_0 ( u_unit.data\[10\]\[0\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_10_0 ( u_unit.data\[10\]\[0\]$_DFF_P_ QN ) ( u_unit.data\[10\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_10_1 ( u_unit.data\[10\]\[1\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_10_1 ( u_unit.data\[10\]\[1\]$_DFF_P_ QN ) ( out_buffer_10 A ) + USE SIGNAL ;
    - scan_out[10] ( out_buffer_10 Y ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_unit.data\[11\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_11_0 ( u_unit.data\[11\]\[0\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_11_0 ( u_unit.data\[11\]\[0\]$_DFF_P_ QN ) ( u_unit.data\[11\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_11_1 ( u_unit.data\[11\]\[1\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_11_1 ( u_unit.data\[11\]\[1\]$_DFF_P_ QN ) ( out_buffer_11 A ) + USE SIGNAL ;
    - scan_out[11] ( out_buffer_11 Y ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_unit.data\[12\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_12_0 ( u_unit.data\[12\]\[0\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_12_0 ( u_unit.data\[12\]\[0\]$_DFF_P_ QN ) ( u_unit.data\[12\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_12_1 ( u_unit.data\[12\]\[1\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_12_1 ( u_unit.data\[12\]\[1\]$_DFF_P_ QN ) ( out_buffer_12 A ) + USE SIGNAL ;
    - scan_out[12] ( out_buffer_12 Y ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_unit.data\[13\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_13_0 ( u_unit.data\[13\]\[0\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_13_0 ( u_unit.data\[13\]\[0\]$_DFF_P_ QN ) ( u_unit.data\[13\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_13_1 ( u_unit.data\[13\]\[1\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_13_1 ( u_unit.data\[13\]\[1\]$_DFF_P_ QN ) ( out_buffer_13 A ) + USE SIGNAL ;
    - scan_out[13] ( out_buffer_13 Y ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_unit.data\[14\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_14_0 ( u_unit.data\[14\]\[0\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_14_0 ( u_unit.data\[14\]\[0\]$_DFF_P_ QN ) ( u_unit.data\[14\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_14_1 ( u_unit.data\[14\]\[1\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_14_1 ( u_unit.data\[14\]\[1\]$_DFF_P_ QN ) ( out_buffer_14 A ) + USE SIGNAL ;
    - scan_out[14] ( out_buffer_14 Y ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_unit.data\[15\]\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_15_0 ( u_unit.data\[15\]\[0\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_15_0 ( u_unit.data\[15\]\[0\]$_DFF_P_ QN ) ( u_unit.data\[15\]\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - d_15_1 ( u_unit.data\[15\]\[1\]$_DFF_P_ D ) ( data_tie L ) + USE SIGNAL ;
    - q_15_1 ( u_unit.data\[15\]\[1\]$_DFF_P_ QN ) ( out_buffer_15 A ) + USE SIGNAL ;
    - scan_out[15] ( out_buffer_15 Y ) ( PIN scan_out[15] ) + USE SIGNAL ;
END NETS
END DESIGN
