# Three spare clusters of the full mix beside a few registers and nets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN greipaldin_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 60000 ) ;
COMPONENTS 80 ;
    - u_register_file.config_reg\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 6048 27000 ) N ;
    - u_register_file.config_reg\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 19980 19980 ) N ;
    - gen_lane\[0\].u_lane.tap\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 40014 4860 ) N ;
    - gen_lane\[1\].u_lane.tap\[0\]$_DFF_P_ SDFHx2_ASAP7_75t_R + PLACED ( 55998 27000 ) N ;
    - u_status_transfer.flag$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 48006 20250 ) FS ;
    - _1001_ INVx1_ASAP7_75t_L + PLACED ( 41040 4860 ) N ;
    - _1002_ BUFx2_ASAP7_75t_R + PLACED ( 49572 20250 ) FS ;
    - FILLER_0_12 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 41202 4860 ) N ;
    - spare_c00r00_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 9288 9180 ) N ;
    - spare_c00r00_ao220 AO22x1_ASAP7_75t_L + PLACED ( 10638 9180 ) N ;
    - spare_c00r00_nand20 NAND2x1_ASAP7_75t_L + PLACED ( 11124 9180 ) N ;
    - spare_c00r00_inv0 INVx1_ASAP7_75t_L + PLACED ( 11448 9180 ) N ;
    - spare_c00r00_ao2220 AO222x2_ASAP7_75t_L + PLACED ( 11610 9180 ) N ;
    - spare_c00r00_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 9288 9450 ) FS ;
    - spare_c00r00_ao221 AO22x1_ASAP7_75t_L + PLACED ( 10638 9450 ) FS ;
    - spare_c00r00_nand21 NAND2x1_ASAP7_75t_L + PLACED ( 11124 9450 ) FS ;
    - spare_c00r00_inv1 INVx1_ASAP7_75t_L + PLACED ( 11448 9450 ) FS ;
    - spare_c00r00_xor20 XOR2x1_ASAP7_75t_L + PLACED ( 11610 9450 ) FS ;
    - spare_c00r00_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 9288 9720 ) N ;
    - spare_c00r00_and20 AND2x2_ASAP7_75t_L + PLACED ( 10638 9720 ) N ;
    - spare_c00r00_or20 OR2x2_ASAP7_75t_L + PLACED ( 10962 9720 ) N ;
    - spare_c00r00_nor20 NOR2x1_ASAP7_75t_L + PLACED ( 11286 9720 ) N ;
    - spare_c00r00_buf0 BUFx4_ASAP7_75t_L + PLACED ( 11610 9720 ) N ;
    - spare_c00r00_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 11988 9720 ) N ;
    - spare_c00r00_tie2 TIELOx1_ASAP7_75t_L + PLACED ( 12150 9720 ) N ;
    - spare_c00r00_reg3 SDFHx1_ASAP7_75t_R + PLACED ( 9288 9990 ) FS ;
    - spare_c00r00_and21 AND2x2_ASAP7_75t_L + PLACED ( 10638 9990 ) FS ;
    - spare_c00r00_or21 OR2x2_ASAP7_75t_L + PLACED ( 10962 9990 ) FS ;
    - spare_c00r00_nor21 NOR2x1_ASAP7_75t_L + PLACED ( 11286 9990 ) FS ;
    - spare_c00r00_buf1 BUFx4_ASAP7_75t_L + PLACED ( 11610 9990 ) FS ;
    - spare_c00r00_tie1 TIELOx1_ASAP7_75t_L + PLACED ( 11988 9990 ) FS ;
    - spare_c00r00_tie3 TIELOx1_ASAP7_75t_L + PLACED ( 12150 9990 ) FS ;
    - spare_c02r00_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 54648 9180 ) N ;
    - spare_c02r00_ao220 AO22x1_ASAP7_75t_L + PLACED ( 55998 9180 ) N ;
    - spare_c02r00_nand20 NAND2x1_ASAP7_75t_L + PLACED ( 56484 9180 ) N ;
    - spare_c02r00_inv0 INVx1_ASAP7_75t_L + PLACED ( 56808 9180 ) N ;
    - spare_c02r00_ao2220 AO222x2_ASAP7_75t_L + PLACED ( 56970 9180 ) N ;
    - spare_c02r00_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 54648 9450 ) FS ;
    - spare_c02r00_ao221 AO22x1_ASAP7_75t_L + PLACED ( 55998 9450 ) FS ;
    - spare_c02r00_nand21 NAND2x1_ASAP7_75t_L + PLACED ( 56484 9450 ) FS ;
    - spare_c02r00_inv1 INVx1_ASAP7_75t_L + PLACED ( 56808 9450 ) FS ;
    - spare_c02r00_xor20 XOR2x1_ASAP7_75t_L + PLACED ( 56970 9450 ) FS ;
    - spare_c02r00_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 54648 9720 ) N ;
    - spare_c02r00_and20 AND2x2_ASAP7_75t_L + PLACED ( 55998 9720 ) N ;
    - spare_c02r00_or20 OR2x2_ASAP7_75t_L + PLACED ( 56322 9720 ) N ;
    - spare_c02r00_nor20 NOR2x1_ASAP7_75t_L + PLACED ( 56646 9720 ) N ;
    - spare_c02r00_buf0 BUFx4_ASAP7_75t_L + PLACED ( 56970 9720 ) N ;
    - spare_c02r00_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 57348 9720 ) N ;
    - spare_c02r00_tie2 TIELOx1_ASAP7_75t_L + PLACED ( 57510 9720 ) N ;
    - spare_c02r00_reg3 SDFHx1_ASAP7_75t_R + PLACED ( 54648 9990 ) FS ;
    - spare_c02r00_and21 AND2x2_ASAP7_75t_L + PLACED ( 55998 9990 ) FS ;
    - spare_c02r00_or21 OR2x2_ASAP7_75t_L + PLACED ( 56322 9990 ) FS ;
    - spare_c02r00_nor21 NOR2x1_ASAP7_75t_L + PLACED ( 56646 9990 ) FS ;
    - spare_c02r00_buf1 BUFx4_ASAP7_75t_L + PLACED ( 56970 9990 ) FS ;
    - spare_c02r00_tie1 TIELOx1_ASAP7_75t_L + PLACED ( 57348 9990 ) FS ;
    - spare_c02r00_tie3 TIELOx1_ASAP7_75t_L + PLACED ( 57510 9990 ) FS ;
    - spare_c01r01_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 31968 31950 ) N ;
    - spare_c01r01_ao220 AO22x1_ASAP7_75t_L + PLACED ( 33318 31950 ) N ;
    - spare_c01r01_nand20 NAND2x1_ASAP7_75t_L + PLACED ( 33804 31950 ) N ;
    - spare_c01r01_inv0 INVx1_ASAP7_75t_L + PLACED ( 34128 31950 ) N ;
    - spare_c01r01_ao2220 AO222x2_ASAP7_75t_L + PLACED ( 34290 31950 ) N ;
    - spare_c01r01_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 31968 32220 ) FS ;
    - spare_c01r01_ao221 AO22x1_ASAP7_75t_L + PLACED ( 33318 32220 ) FS ;
    - spare_c01r01_nand21 NAND2x1_ASAP7_75t_L + PLACED ( 33804 32220 ) FS ;
    - spare_c01r01_inv1 INVx1_ASAP7_75t_L + PLACED ( 34128 32220 ) FS ;
    - spare_c01r01_xor20 XOR2x1_ASAP7_75t_L + PLACED ( 34290 32220 ) FS ;
    - spare_c01r01_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 31968 32490 ) N ;
    - spare_c01r01_and20 AND2x2_ASAP7_75t_L + PLACED ( 33318 32490 ) N ;
    - spare_c01r01_or20 OR2x2_ASAP7_75t_L + PLACED ( 33642 32490 ) N ;
    - spare_c01r01_nor20 NOR2x1_ASAP7_75t_L + PLACED ( 33966 32490 ) N ;
    - spare_c01r01_buf0 BUFx4_ASAP7_75t_L + PLACED ( 34290 32490 ) N ;
    - spare_c01r01_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 34668 32490 ) N ;
    - spare_c01r01_tie2 TIELOx1_ASAP7_75t_L + PLACED ( 34830 32490 ) N ;
    - spare_c01r01_reg3 SDFHx1_ASAP7_75t_R + PLACED ( 31968 32760 ) FS ;
    - spare_c01r01_and21 AND2x2_ASAP7_75t_L + PLACED ( 33318 32760 ) FS ;
    - spare_c01r01_or21 OR2x2_ASAP7_75t_L + PLACED ( 33642 32760 ) FS ;
    - spare_c01r01_nor21 NOR2x1_ASAP7_75t_L + PLACED ( 33966 32760 ) FS ;
    - spare_c01r01_buf1 BUFx4_ASAP7_75t_L + PLACED ( 34290 32760 ) FS ;
    - spare_c01r01_tie1 TIELOx1_ASAP7_75t_L + PLACED ( 34668 32760 ) FS ;
    - spare_c01r01_tie3 TIELOx1_ASAP7_75t_L + PLACED ( 34830 32760 ) FS ;
END COMPONENTS
PINS 1 ;
    - sample_valid + NET sample_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 0 27135 ) E ;
END PINS
NETS 15 ;
    - lane_tap ( gen_lane\[0\].u_lane.tap\[0\]$_DFF_P_ QN ) ( _1001_ A )
      ( gen_lane\[1\].u_lane.tap\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 41013 4995 ) ( 41337 * )
      NEW M3 ( 41337 4995 ) ( * 27135 )
      NEW M2 ( 41337 27135 ) ( 56781 * )
      NEW M2 ( 41337 4995 ) VIA23
      NEW M2 ( 41337 27135 ) VIA23
      NEW M1 ( 41013 4995 ) VIA12 ;
    - sample_valid ( PIN sample_valid ) ( u_register_file.config_reg\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - flag_out ( u_status_transfer.flag$_DFF_P_ QN ) ( _1002_ A ) + USE SIGNAL ;
    - spare_c00r00_low0 ( spare_c00r00_tie0 L ) ( spare_c00r00_reg0 CLK ) ( spare_c00r00_reg0 D ) ( spare_c00r00_reg0 SE ) ( spare_c00r00_reg0 SI ) ( spare_c00r00_reg1 CLK )
      ( spare_c00r00_reg1 D ) ( spare_c00r00_reg1 SE ) ( spare_c00r00_reg1 SI ) ( spare_c00r00_reg2 CLK ) ( spare_c00r00_reg2 D ) ( spare_c00r00_reg2 SE )
      ( spare_c00r00_reg2 SI ) ( spare_c00r00_reg3 CLK ) ( spare_c00r00_reg3 D ) ( spare_c00r00_reg3 SE ) ( spare_c00r00_reg3 SI ) + USE SIGNAL ;
    - spare_c00r00_low1 ( spare_c00r00_tie1 L ) ( spare_c00r00_ao220 A1 ) ( spare_c00r00_ao220 A2 ) ( spare_c00r00_ao220 B1 ) ( spare_c00r00_ao220 B2 ) ( spare_c00r00_ao221 A1 )
      ( spare_c00r00_ao221 A2 ) ( spare_c00r00_ao221 B1 ) ( spare_c00r00_ao221 B2 ) ( spare_c00r00_and20 A ) ( spare_c00r00_and20 B ) ( spare_c00r00_and21 A )
      ( spare_c00r00_and21 B ) ( spare_c00r00_or20 A ) ( spare_c00r00_or20 B ) ( spare_c00r00_or21 A ) ( spare_c00r00_or21 B ) + USE SIGNAL ;
    - spare_c00r00_low2 ( spare_c00r00_tie2 L ) ( spare_c00r00_nand20 A ) ( spare_c00r00_nand20 B ) ( spare_c00r00_nand21 A ) ( spare_c00r00_nand21 B ) ( spare_c00r00_nor20 A )
      ( spare_c00r00_nor20 B ) ( spare_c00r00_nor21 A ) ( spare_c00r00_nor21 B ) ( spare_c00r00_inv0 A ) ( spare_c00r00_inv1 A ) ( spare_c00r00_ao2220 A1 )
      ( spare_c00r00_ao2220 A2 ) ( spare_c00r00_ao2220 B1 ) ( spare_c00r00_ao2220 B2 ) ( spare_c00r00_ao2220 C1 ) ( spare_c00r00_ao2220 C2 ) + USE SIGNAL ;
    - spare_c00r00_low3 ( spare_c00r00_tie3 L ) ( spare_c00r00_xor20 A ) ( spare_c00r00_xor20 B ) ( spare_c00r00_buf0 A ) ( spare_c00r00_buf1 A ) + USE SIGNAL ;
    - spare_c02r00_low0 ( spare_c02r00_tie0 L ) ( spare_c02r00_reg0 CLK ) ( spare_c02r00_reg0 D ) ( spare_c02r00_reg0 SE ) ( spare_c02r00_reg0 SI ) ( spare_c02r00_reg1 CLK )
      ( spare_c02r00_reg1 D ) ( spare_c02r00_reg1 SE ) ( spare_c02r00_reg1 SI ) ( spare_c02r00_reg2 CLK ) ( spare_c02r00_reg2 D ) ( spare_c02r00_reg2 SE )
      ( spare_c02r00_reg2 SI ) ( spare_c02r00_reg3 CLK ) ( spare_c02r00_reg3 D ) ( spare_c02r00_reg3 SE ) ( spare_c02r00_reg3 SI ) + USE SIGNAL ;
    - spare_c02r00_low1 ( spare_c02r00_tie1 L ) ( spare_c02r00_ao220 A1 ) ( spare_c02r00_ao220 A2 ) ( spare_c02r00_ao220 B1 ) ( spare_c02r00_ao220 B2 ) ( spare_c02r00_ao221 A1 )
      ( spare_c02r00_ao221 A2 ) ( spare_c02r00_ao221 B1 ) ( spare_c02r00_ao221 B2 ) ( spare_c02r00_and20 A ) ( spare_c02r00_and20 B ) ( spare_c02r00_and21 A )
      ( spare_c02r00_and21 B ) ( spare_c02r00_or20 A ) ( spare_c02r00_or20 B ) ( spare_c02r00_or21 A ) ( spare_c02r00_or21 B ) + USE SIGNAL ;
    - spare_c02r00_low2 ( spare_c02r00_tie2 L ) ( spare_c02r00_nand20 A ) ( spare_c02r00_nand20 B ) ( spare_c02r00_nand21 A ) ( spare_c02r00_nand21 B ) ( spare_c02r00_nor20 A )
      ( spare_c02r00_nor20 B ) ( spare_c02r00_nor21 A ) ( spare_c02r00_nor21 B ) ( spare_c02r00_inv0 A ) ( spare_c02r00_inv1 A ) ( spare_c02r00_ao2220 A1 )
      ( spare_c02r00_ao2220 A2 ) ( spare_c02r00_ao2220 B1 ) ( spare_c02r00_ao2220 B2 ) ( spare_c02r00_ao2220 C1 ) ( spare_c02r00_ao2220 C2 ) + USE SIGNAL ;
    - spare_c02r00_low3 ( spare_c02r00_tie3 L ) ( spare_c02r00_xor20 A ) ( spare_c02r00_xor20 B ) ( spare_c02r00_buf0 A ) ( spare_c02r00_buf1 A ) + USE SIGNAL ;
    - spare_c01r01_low0 ( spare_c01r01_tie0 L ) ( spare_c01r01_reg0 CLK ) ( spare_c01r01_reg0 D ) ( spare_c01r01_reg0 SE ) ( spare_c01r01_reg0 SI ) ( spare_c01r01_reg1 CLK )
      ( spare_c01r01_reg1 D ) ( spare_c01r01_reg1 SE ) ( spare_c01r01_reg1 SI ) ( spare_c01r01_reg2 CLK ) ( spare_c01r01_reg2 D ) ( spare_c01r01_reg2 SE )
      ( spare_c01r01_reg2 SI ) ( spare_c01r01_reg3 CLK ) ( spare_c01r01_reg3 D ) ( spare_c01r01_reg3 SE ) ( spare_c01r01_reg3 SI ) + USE SIGNAL ;
    - spare_c01r01_low1 ( spare_c01r01_tie1 L ) ( spare_c01r01_ao220 A1 ) ( spare_c01r01_ao220 A2 ) ( spare_c01r01_ao220 B1 ) ( spare_c01r01_ao220 B2 ) ( spare_c01r01_ao221 A1 )
      ( spare_c01r01_ao221 A2 ) ( spare_c01r01_ao221 B1 ) ( spare_c01r01_ao221 B2 ) ( spare_c01r01_and20 A ) ( spare_c01r01_and20 B ) ( spare_c01r01_and21 A )
      ( spare_c01r01_and21 B ) ( spare_c01r01_or20 A ) ( spare_c01r01_or20 B ) ( spare_c01r01_or21 A ) ( spare_c01r01_or21 B ) + USE SIGNAL ;
    - spare_c01r01_low2 ( spare_c01r01_tie2 L ) ( spare_c01r01_nand20 A ) ( spare_c01r01_nand20 B ) ( spare_c01r01_nand21 A ) ( spare_c01r01_nand21 B ) ( spare_c01r01_nor20 A )
      ( spare_c01r01_nor20 B ) ( spare_c01r01_nor21 A ) ( spare_c01r01_nor21 B ) ( spare_c01r01_inv0 A ) ( spare_c01r01_inv1 A ) ( spare_c01r01_ao2220 A1 )
      ( spare_c01r01_ao2220 A2 ) ( spare_c01r01_ao2220 B1 ) ( spare_c01r01_ao2220 B2 ) ( spare_c01r01_ao2220 C1 ) ( spare_c01r01_ao2220 C2 ) + USE SIGNAL ;
    - spare_c01r01_low3 ( spare_c01r01_tie3 L ) ( spare_c01r01_xor20 A ) ( spare_c01r01_xor20 B ) ( spare_c01r01_buf0 A ) ( spare_c01r01_buf1 A ) + USE SIGNAL ;
END NETS
END DESIGN
