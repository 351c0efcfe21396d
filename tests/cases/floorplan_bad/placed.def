VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fanon_wme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 489510 139860 ) ;
TRACKS Y 12 DO 2914 STEP 48 LAYER M4 ;
TRACKS X 12 DO 10198 STEP 48 LAYER M5 ;
COMPONENTS 4 ;
    - u_staging.g_bank\[0\].u_bank.u_low.u_macro fakeram7_64x256 + FIRM ( 106542 23220 ) FN ;
    - u_staging.g_bank\[1\].u_bank.u_low.u_macro fakeram7_64x256 + FIRM ( 159840 23220 ) N ;
    - u_desc_table.u_low.u_macro fakeram_256x128 + FIRM ( 39000 2160 ) W ;
    - u_ingress.ready_q INVx1_ASAP7_75t_R + PLACED ( 200016 120420 ) N ;
END COMPONENTS
PINS 2 ;
    - dev_awvalid + NET dev_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150012 42 ) N ;
    - mem_awvalid + NET mem_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 70020 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
