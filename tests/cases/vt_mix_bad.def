VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 12 ;
    - inverter_a INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - inverter_b INVx1_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - buffer_a BUFx2_ASAP7_75t_L + PLACED ( 1512 1080 ) N ;
    - nand_a NAND2xp5_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - flop_a DFFHQNx1_ASAP7_75t_L + PLACED ( 2592 1080 ) N ;
    - tie_a TIEHIx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - fast_inverter INVx1_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - fast_buffer BUFx2_ASAP7_75t_SL + PLACED ( 1296 1350 ) FS ;
    - fast_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 1944 1350 ) FS ;
    - fast_nor NOR2xp33_ASAP7_75t_SL + PLACED ( 2376 1350 ) FS ;
    - tap_a TAPCELL_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
    - fill_a FILLER_ASAP7_75t_L + PLACED ( 4536 1080 ) N ;
END COMPONENTS
END DESIGN
