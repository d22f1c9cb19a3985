# ============================================================================
# over_limit.def  Four SLVT cells of ten, over the 35% limit
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 13 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
- memory fakeram_256x64 + FIXED ( 5000 5000 ) N ;
- inverter_0 INVx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
- inverter_1 INVx2_ASAP7_75t_R + PLACED ( 1500 0 ) N ;
- nand_0 NAND2x2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
- buffer_0 BUFx4_ASAP7_75t_L + PLACED ( 2500 0 ) N ;
- buffer_1 BUFx4_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
- flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 270 ) FS ;
- nor_0 NOR2x2_ASAP7_75t_SL + PLACED ( 2000 270 ) FS ;
- nor_1 NOR2x2_ASAP7_75t_SL + PLACED ( 2500 270 ) FS ;
- and_0 AND2x4_ASAP7_75t_SL + PLACED ( 3000 270 ) FS ;
- or_0 OR2x4_ASAP7_75t_SL + PLACED ( 3500 270 ) FS ;
END COMPONENTS
END DESIGN
