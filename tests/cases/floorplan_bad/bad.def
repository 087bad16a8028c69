VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN attribute_setup ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3623 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3623 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 3623 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 3623 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 3623 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 3623 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 3623 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 3623 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 3623 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 3623 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 3623 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 3623 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 3623 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 3623 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 3623 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 3623 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 3623 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 3623 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 3623 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 3623 BY 1 STEP 54 0 ;
ROW ROW_TOP asap7sc7p5t 2160 197570 N DO 3623 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_param_buffer.g_bank\[0\].u_bank.u_macro fakeram_256x64 + FIXED ( 176082 2160 ) N ;
    - u_param_buffer.g_bank\[1\].u_bank.u_macro fakeram_256x64 + FIXED ( 176082 44160 ) N ;
    - u_param_buffer.g_bank\[2\].u_bank.u_macro fakeram_256x64 + FIXED ( 176082 86160 ) N ;
    - u_param_buffer.g_bank\[3\].u_bank.u_macro fakeram_256x64 + FIXED ( 176082 128160 ) N ;
    - u_param_buffer.g_bank\[4\].u_bank.u_macro fakeram_256x64 + FIXED ( 135362 2160 ) N ;
    - u_param_buffer.g_bank\[5\].u_bank.u_macro fakeram_256x64 + FIXED ( 135362 44160 ) N ;
    - u_param_buffer.g_bank\[6\].u_bank.u_macro fakeram_256x64 + FIXED ( 135362 86160 ) N ;
    - u_param_buffer.g_bank\[7\].u_bank.u_macro fakeram_256x64 + FIXED ( 135362 128160 ) N ;
    - u_triangle_buffer.u_record_low.u_macro fakeram7_256x256 + FIXED ( 10000 20000 ) N ;
    - u_triangle_buffer.u_record_high.u_macro fakeram_256x64 + FIXED ( 10000 110000 ) FN ;
    - u_clock_reset.u_divider_gate.u_cell ICGx2_ASAP7_75t_L + PLACED ( 60000 100000 ) N ;
    - u_core.flop\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 60000 150000 ) N ;
    - u_core.flop\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 62000 150000 ) N ;
    - u_core.flop\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 64000 150000 ) N ;
    - u_axi.flop SDFHx1_ASAP7_75t_L + PLACED ( 60000 160000 ) N ;
    - u_core.plain DFFHQNx1_ASAP7_75t_L + PLACED ( 80000 150000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 199000 199900 ) N ;
    - vtx_valid + NET vtx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 199900 60000 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22000 100 ) N ;
    - q0_req_valid + NET q0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -42 ) ( 12 42 )
        + PLACED ( 199900 30000 ) N ;
END PINS
NETS 7 ;
    - clk_core ( PIN clk_core ) ( u_clock_reset.u_divider_gate.u_cell CLK ) ( u_core.flop\[0\] CLK ) ( u_core.flop\[1\] CLK ) ( u_core.flop\[2\] CLK ) ;
    - gclk ( u_clock_reset.u_divider_gate.u_cell GCLK ) ( u_axi.flop CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.flop\[0\] SI ) ;
    - chain_1 ( u_core.flop\[0\] QN ) ( u_axi.flop SI ) ;
    - chain_2 ( u_axi.flop QN ) ( u_core.flop\[1\] SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core.flop\[1\] QN ) ;
    - vtx_valid ( PIN vtx_valid ) ( u_core.flop\[0\] D ) ;
END NETS
END DESIGN
