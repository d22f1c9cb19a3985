VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adamite_ca ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8574 8574 ) ;
NETS 4 ;
    - clk ( PIN clk ) ( reg\[0\]$_DFF_P_ CLK ) ( reg\[1\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M3 ( 6525 6705 ) ( * 7605 )
      NEW M2 ( 6453 7605 ) ( 6525 * )
      NEW M2 ( 6525 7605 ) VIA23
      NEW M1 ( 6453 7605 ) VIA12 ;
    - data_in ( PIN data_in ) ( and_0 A ) + USE SIGNAL
      + ROUTED M2 ( 7155 6903 ) ( 7173 * )
      NEW M1 ( 7155 6903 ) VIA12 ;
    - and_out ( and_0 Y )
      ( reg\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M3 ( 4437 2547 ) ( * 2853 )
      NEW M2 ( 4347 2853 ) ( 4437 * ) ;
    - spare_out ( spare_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
