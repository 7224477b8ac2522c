# Output Y of spare_01_inv_0 drives u_flop_a D, and the check is told that a fix uses it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_load ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20250 ) ;
COMPONENTS 19 ;
    - u_nand_a NAND2xp5_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - u_inv_a INVx1_ASAP7_75t_R + PLACED ( 10044 5130 ) FS ;
    - u_flop_a DFFHQNx1_ASAP7_75t_R + PLACED ( 30024 10260 ) N ;
    - u_buf_a BUFx2_ASAP7_75t_R + PLACED ( 45036 15120 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 58968 19170 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 54 19170 ) FS ;
    - FILLER_1 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 58752 270 ) N ;
    - spare_01_nand2_0 NAND2x2_ASAP7_75t_R + PLACED ( 24030 9990 ) FS ;
    - spare_01_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 24570 9990 ) FS ;
    - spare_01_inv_0 INVx2_ASAP7_75t_R + PLACED ( 25002 9990 ) FS ;
    - spare_01_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 25218 9990 ) FS ;
    - spare_01_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 26568 9990 ) FS ;
    - spare_01_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 27918 9990 ) FS ;
    - spare_01_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 28080 9990 ) FS ;
    - spare_02_nand2_0 NAND2x2_ASAP7_75t_R + PLACED ( 44010 4860 ) N ;
    - spare_02_inv_0 INVx2_ASAP7_75t_R + PLACED ( 44550 4860 ) N ;
    - spare_02_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 44766 4860 ) N ;
    - spare_02_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 46116 4860 ) N ;
    - spare_02_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 46278 4860 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 10395 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2295 ) N ;
    - out_a + NET out_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 15255 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 10 ;
    - clk ( PIN clk ) ( u_flop_a CLK ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( u_nand_a A ) + USE SIGNAL ;
    - n1 ( u_nand_a Y ) ( u_inv_a A ) + USE SIGNAL
      + ROUTED M2 ( 8235 2295 ) ( 10125 * )
      NEW M2 ( 10125 2295 ) ( * 5265 ) ;
    - n2 ( u_inv_a Y ) ( u_nand_a B ) + USE SIGNAL ;
    - n_spare ( spare_01_inv_0 Y ) ( u_flop_a D ) + USE SIGNAL ;
    - n3 ( u_flop_a QN ) ( u_buf_a A ) + USE SIGNAL ;
    - out_a ( u_buf_a Y ) ( PIN out_a ) + USE SIGNAL ;
    - spare_01_aoi_open ( spare_01_aoi21_0 Y ) + USE SIGNAL ;
    - spare_01_low ( spare_01_tielo_0 L ) ( spare_01_nand2_0 A ) ( spare_01_nand2_0 B )
      ( spare_01_aoi21_0 A1 ) ( spare_01_aoi21_0 A2 ) ( spare_01_aoi21_0 B ) ( spare_01_inv_0 A )
      ( spare_01_flop_0 CLK ) ( spare_01_flop_0 D ) ( spare_01_flop_0 SE ) ( spare_01_flop_0 SI )
      ( spare_01_flop_1 CLK ) ( spare_01_flop_1 D ) ( spare_01_flop_1 SE ) ( spare_01_flop_1 SI ) + USE SIGNAL
      + ROUTED M1 ( 27999 10035 ) ( 24300 * ) ;
    - spare_02_low ( spare_02_tielo_0 L ) ( spare_02_nand2_0 A ) ( spare_02_nand2_0 B )
      ( spare_02_inv_0 A ) ( spare_02_flop_0 CLK ) ( spare_02_flop_0 D ) ( spare_02_flop_0 SE )
      ( spare_02_flop_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
