# Two nets routed with Via1 cuts 0.22 um apart (bad.def) or 0.29 um apart (good.def), written by hand for
# scripts/check_via_cuts.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN via_cuts_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 2 ;
    - net_a
      + ROUTED Metal1 ( 10000 6000 ) ( * 10000 ) Via1_YY
      NEW Metal2 ( 10000 10000 ) ( * 14000 ) ;
    - net_b
      + ROUTED Metal1 ( 10480 6000 ) ( * 10000 ) Via1_YY
      NEW Metal2 ( 10480 10000 ) ( * 14000 ) ;
END NETS
END DESIGN
