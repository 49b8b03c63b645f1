VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_spacing_near ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 3000 ) ;
NONDEFAULTRULES 1 ;
    - clock_rule
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
NETS 2 ;
    - clock_net ( clock_buffer Y ) ( flop CLK ) + USE CLOCK + NONDEFAULTRULE clock_rule
      + ROUTED M4 ( 0 1008 ) ( 5000 1008 )
      NEW M5 ( 5000 1008 ) ( 5000 2500 ) ;
    - eco_wire ( spare_gate Y ) ( load A )
      + ROUTED M4 ( 1000 1056 ) ( 4000 1056 ) ;
END NETS
END DESIGN
