VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pam4_mlsd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 577000 171180 ) ;
COMPONENTS 14 ;
    - u_tile_0 mlsd_tile + FIXED ( 15552 105408 ) FS ;
    - u_tile_1 mlsd_tile + FIXED ( 15552 1152 ) N ;
    - u_tile_2 mlsd_tile + FIXED ( 153360 105408 ) N ;
    - u_tile_3 mlsd_tile + FIXED ( 153360 1152 ) N ;
    - u_tile_4 mlsd_tile + FIXED ( 299168 105408 ) FS ;
    - u_tile_5 mlsd_tile + FIXED ( 299168 1152 ) N ;
    - u_tile_6 mlsd_tile + FIXED ( 436976 105408 ) FS ;
    - u_tile_7 mlsd_tile + FIXED ( 436976 1152 ) N ;
    - g_buffer\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 508000 70200 ) N ;
    - g_buffer\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 521112 70200 ) N ;
    - g_buffer\[2\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 534224 70200 ) N ;
    - g_buffer\[3\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 547336 70200 ) N ;
    - g_buffer\[4\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 560448 70200 ) N ;
    - u_log.u_macro fakeram_256x64 + FIXED ( 266976 74790 ) N ;
END COMPONENTS
PINS 4 ;
    - eq_sample[0] + NET eq_sample[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -96 ) ( 12 96 ) + PLACED ( 576000 80000 ) N ;
    - fec_valid + NET fec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -96 ) ( 12 96 ) + PLACED ( 576000 85000 ) N ;
    - dsp_clk + NET dsp_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 20000 0 ) N ;
    - ahb_clk + NET ahb_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 288000 0 ) N ;
END PINS
NETS 4 ;
    - eq_sample[0] ( PIN eq_sample[0] ) ;
    - fec_valid ( PIN fec_valid ) ;
    - dsp_clk ( PIN dsp_clk ) ;
    - ahb_clk ( PIN ahb_clk ) ;
END NETS
END DESIGN
