VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN erinite ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 157680 ) ;
COMPONENTS 5 ;
    - gen_bank\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 25056 2160 ) N ;
    - gen_bank\[1\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 42336 2160 ) FN ;
    - gen_bank\[2\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 50976 60000 ) FN ;
    - u_ingress.data_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 5000 70000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 70000 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -500 -20 ) ( 500 20 )
        + FIXED ( 100000 157660 ) N ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 299958 75276 ) N ;
    - code_valid + NET code_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150000 157638 ) N ;
    - clk_in + NET clk_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 80000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 150000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 160000 42 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 1000 + SHAPE STRIPE ( 100000 2160 ) ( 100000 155520 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 70270 ) ( 297840 70270 ) ;
END SPECIALNETS
END DESIGN
