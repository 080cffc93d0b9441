# Placed layout whose spare cells break the plan: one whole cluster, one short of its XOR and not fixed,
# four grid points without a cluster, a cell out of reach of both, and a spare flop stitched into chain 0
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crocodile_dmx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50400 27000 ) ;
COMPONENTS 24 ;
    - spare_00_flop_1 SDFHx1_ASAP7_75t_L + FIXED ( 8640 8370 ) N ;
    - spare_00_tie TIELOx1_ASAP7_75t_L + FIXED ( 9990 8370 ) N ;
    - spare_00_flop_2 SDFHx1_ASAP7_75t_L + FIXED ( 10152 8370 ) N ;
    - spare_00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 8640 8640 ) N ;
    - spare_00_nand2_2 NAND2x1_ASAP7_75t_L + FIXED ( 8964 8640 ) N ;
    - spare_00_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 9288 8640 ) N ;
    - spare_00_nor2_2 NOR2x1_ASAP7_75t_L + FIXED ( 9612 8640 ) N ;
    - spare_00_aoi22_1 AOI22x1_ASAP7_75t_L + FIXED ( 9936 8640 ) N ;
    - spare_00_xor2_1 XOR2x1_ASAP7_75t_L + FIXED ( 10476 8640 ) N ;
    - spare_00_inv_1 INVx2_ASAP7_75t_L + FIXED ( 11124 8640 ) N ;
    - spare_00_inv_2 INVx2_ASAP7_75t_L + FIXED ( 11340 8640 ) N ;
    - spare_00_buf_1 BUFx4_ASAP7_75t_L + FIXED ( 11556 8640 ) N ;
    - spare_01_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 8640 16470 ) N ;
    - spare_01_tie TIELOx1_ASAP7_75t_L + PLACED ( 9990 16470 ) N ;
    - spare_01_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 10152 16470 ) N ;
    - spare_01_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 8640 16740 ) N ;
    - spare_01_nand2_2 NAND2x1_ASAP7_75t_L + PLACED ( 8964 16740 ) N ;
    - spare_01_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 9288 16740 ) N ;
    - spare_01_nor2_2 NOR2x1_ASAP7_75t_L + PLACED ( 9612 16740 ) N ;
    - spare_01_aoi22_1 AOI22x1_ASAP7_75t_L + PLACED ( 9936 16740 ) N ;
    - spare_01_inv_1 INVx2_ASAP7_75t_L + PLACED ( 10476 16740 ) N ;
    - spare_01_inv_2 INVx2_ASAP7_75t_L + PLACED ( 10692 16740 ) N ;
    - spare_01_buf_1 BUFx4_ASAP7_75t_L + PLACED ( 10908 16740 ) N ;
    - u_tx_sampler.far_cell INVx2_ASAP7_75t_L + PLACED ( 45000 20250 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12000 42 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_00_flop_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_00_flop_1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
