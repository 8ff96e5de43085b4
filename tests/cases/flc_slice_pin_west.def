VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62856 176580 ) ;
ROW ROW_0 asap7sc7p5t 540 1080 FS DO 1144 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 19420 175770 N DO 400 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - g_way\[0\].u_sram.u_macro fakeram_256x128 + FIRM ( 540 8016 ) FN ;
    - g_way\[1\].u_sram.u_macro fakeram_256x128 + FIRM ( 540 92040 ) S ;
    - g_way\[2\].u_sram.u_macro fakeram_256x128 + FIRM ( 45596 8016 ) N ;
    - g_way\[3\].u_sram.u_macro fakeram_256x128 + FIRM ( 45596 92040 ) FS ;
    - u_chain.stage\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 20000 3000 ) N ;
    - u_chain.stage\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 23000 3000 ) N ;
    - u_chain.stage\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 26000 3000 ) N ;
    - u_chain.stage\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 29000 3000 ) N ;
    - u_chain.stage\[4\] SDFHx1_ASAP7_75t_R + PLACED ( 32000 3000 ) N ;
    - u_chain.stage\[5\] SDFHx1_ASAP7_75t_R + PLACED ( 35000 3000 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 20000 4000 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 23000 4000 ) N ;
    - scan_out_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 26000 4000 ) N ;
    - scan_out_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 29000 4000 ) N ;
    - scan_out_buffer_4 BUFx2_ASAP7_75t_L + PLACED ( 32000 4000 ) N ;
    - scan_out_buffer_5 BUFx2_ASAP7_75t_L + PLACED ( 35000 4000 ) N ;
END COMPONENTS
PINS 15 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 23000 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 26000 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 29000 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32000 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35000 42 ) N ;
    - scan_out[0] + NET scan_out_net_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21000 42 ) N ;
    - scan_out[1] + NET scan_out_net_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 24000 42 ) N ;
    - scan_out[2] + NET scan_out_net_2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 27000 42 ) N ;
    - scan_out[3] + NET scan_out_net_3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
    - scan_out[4] + NET scan_out_net_4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 33000 42 ) N ;
    - scan_out[5] + NET scan_out_net_5 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36000 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41000 42 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 42 12 )
        + PLACED ( 0 90000 ) N ;
END PINS
BLOCKAGES 12 ;
    - PLACEMENT RECT ( 17260 8016 ) ( 19420 92016 ) ;
    - LAYER M3 RECT ( 17260 8016 ) ( 17452 92016 ) ;
    - LAYER M5 RECT ( 17260 8016 ) ( 17452 92016 ) ;
    - PLACEMENT RECT ( 17260 92040 ) ( 19420 176040 ) ;
    - LAYER M3 RECT ( 17260 92040 ) ( 17452 176040 ) ;
    - LAYER M5 RECT ( 17260 92040 ) ( 17452 176040 ) ;
    - PLACEMENT RECT ( 43436 8016 ) ( 45596 92016 ) ;
    - LAYER M3 RECT ( 45404 8016 ) ( 45596 92016 ) ;
    - LAYER M5 RECT ( 45404 8016 ) ( 45596 92016 ) ;
    - PLACEMENT RECT ( 43436 92040 ) ( 45596 176040 ) ;
    - LAYER M3 RECT ( 45404 92040 ) ( 45596 176040 ) ;
    - LAYER M5 RECT ( 45404 92040 ) ( 45596 176040 ) ;
END BLOCKAGES
NETS 18 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain.stage\[0\] SI ) + USE SIGNAL ;
    - chain_0 ( u_chain.stage\[0\] QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out_net_0 ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain.stage\[1\] SI ) + USE SIGNAL ;
    - chain_1 ( u_chain.stage\[1\] QN ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out_net_1 ( scan_out_buffer_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain.stage\[2\] SI ) + USE SIGNAL ;
    - chain_2 ( u_chain.stage\[2\] QN ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_out_net_2 ( scan_out_buffer_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain.stage\[3\] SI ) + USE SIGNAL ;
    - chain_3 ( u_chain.stage\[3\] QN ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - scan_out_net_3 ( scan_out_buffer_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain.stage\[4\] SI ) + USE SIGNAL ;
    - chain_4 ( u_chain.stage\[4\] QN ) ( scan_out_buffer_4 A ) + USE SIGNAL ;
    - scan_out_net_4 ( scan_out_buffer_4 Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_chain.stage\[5\] SI ) + USE SIGNAL ;
    - chain_5 ( u_chain.stage\[5\] QN ) ( scan_out_buffer_5 A ) + USE SIGNAL ;
    - scan_out_net_5 ( scan_out_buffer_5 Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
END NETS
END DESIGN
