VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN patches ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 400 BY 1 STEP 54 0 ;
TRACKS X 9 DO 3333 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 3333 STEP 36 LAYER M2 ;
VIAS 2 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) ;
END VIAS
COMPONENTS 3 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 48600 86130 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 71280 80460 ) FS ;
    - u3 DFFHQNx1_ASAP7_75t_R + PLACED ( 107946 73980 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - sel + NET RECT_sel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 119958 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + RECT M4 ( 40000 40000 ) ( 40104 40024 )
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 118920 1080 )
      NEW M5 120 + SHAPE STRIPE ( 5000 1080 ) ( 5000 118920 )
      NEW M4 0 + SHAPE STRIPE ( 5000 1080 ) VIA45_1_2_58_58 ;
END SPECIALNETS
NETS 4 ;
    - net_a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 48861 86211 ) RECT ( -23 -9 0 9 )
      NEW M2 ( 48861 86211 ) ( 49005 * )
      NEW M3 ( 49005 86211 ) ( * 86400 ) VIA23_1_3_36_36
      NEW M3 ( 49005 86400 ) RECT ( -9 0 9 20 ) ;
    - data\[3\] ( u2 Y ) ( u3 D )
      ( u1 A ) + USE SIGNAL
      + ROUTED M2 TAPER ( 71397 80649 ) ( 71415 * )
      NEW M3 TAPER ( 71397 80649 ) RECT ( -9 -20 9 0 )
      NEW M4 TAPER ( 71397 80652 ) RECT ( 0 -12 55 12 )
      NEW M4 ( 71388 80652 ) ( 107964 * )
      NEW M2 ( 108045 74061 ) RECT ( 0 -9 23 9 )  ;
    - RECT_sel ( PIN sel ) ( u3 CLK ) + USE CLOCK
      + ROUTED M4 ( 60000 119958 ) ( * 96012 )
      NEW M5 ( 60012 96012 ) RECT ( -12 -60 12 0 )
      NEW M4 ( 60000 96012 ) VIA45_1_2_58_58 ;
    - unrouted ( u3 QN ) + USE SIGNAL ;
END NETS
END DESIGN
