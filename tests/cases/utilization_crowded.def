# Crowded core: 60 inverters in 200 sites, 90% utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 60 ;
    - u_inv_0_0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) FS ;
    - u_inv_0_1 INVx1_ASAP7_75t_L + PLACED ( 162 0 ) FS ;
    - u_inv_0_2 INVx1_ASAP7_75t_L + PLACED ( 324 0 ) FS ;
    - u_inv_0_3 INVx1_ASAP7_75t_L + PLACED ( 486 0 ) FS ;
    - u_inv_0_4 INVx1_ASAP7_75t_L + PLACED ( 648 0 ) FS ;
    - u_inv_0_5 INVx1_ASAP7_75t_L + PLACED ( 810 0 ) FS ;
    - u_inv_0_6 INVx1_ASAP7_75t_L + PLACED ( 972 0 ) FS ;
    - u_inv_0_7 INVx1_ASAP7_75t_L + PLACED ( 1134 0 ) FS ;
    - u_inv_0_8 INVx1_ASAP7_75t_L + PLACED ( 1296 0 ) FS ;
    - u_inv_0_9 INVx1_ASAP7_75t_L + PLACED ( 1458 0 ) FS ;
    - u_inv_0_10 INVx1_ASAP7_75t_L + PLACED ( 1620 0 ) FS ;
    - u_inv_0_11 INVx1_ASAP7_75t_L + PLACED ( 1782 0 ) FS ;
    - u_inv_0_12 INVx1_ASAP7_75t_L + PLACED ( 1944 0 ) FS ;
    - u_inv_0_13 INVx1_ASAP7_75t_L + PLACED ( 2106 0 ) FS ;
    - u_inv_0_14 INVx1_ASAP7_75t_L + PLACED ( 2268 0 ) FS ;
    - u_inv_0_15 INVx1_ASAP7_75t_L + PLACED ( 2430 0 ) FS ;
    - u_inv_0_16 INVx1_ASAP7_75t_L + PLACED ( 2592 0 ) FS ;
    - u_inv_0_17 INVx1_ASAP7_75t_L + PLACED ( 2754 0 ) FS ;
    - u_inv_0_18 INVx1_ASAP7_75t_L + PLACED ( 2916 0 ) FS ;
    - u_inv_0_19 INVx1_ASAP7_75t_L + PLACED ( 3078 0 ) FS ;
    - u_inv_0_20 INVx1_ASAP7_75t_L + PLACED ( 3240 0 ) FS ;
    - u_inv_0_21 INVx1_ASAP7_75t_L + PLACED ( 3402 0 ) FS ;
    - u_inv_0_22 INVx1_ASAP7_75t_L + PLACED ( 3564 0 ) FS ;
    - u_inv_0_23 INVx1_ASAP7_75t_L + PLACED ( 3726 0 ) FS ;
    - u_inv_0_24 INVx1_ASAP7_75t_L + PLACED ( 3888 0 ) FS ;
    - u_inv_0_25 INVx1_ASAP7_75t_L + PLACED ( 4050 0 ) FS ;
    - u_inv_0_26 INVx1_ASAP7_75t_L + PLACED ( 4212 0 ) FS ;
    - u_inv_0_27 INVx1_ASAP7_75t_L + PLACED ( 4374 0 ) FS ;
    - u_inv_0_28 INVx1_ASAP7_75t_L + PLACED ( 4536 0 ) FS ;
    - u_inv_0_29 INVx1_ASAP7_75t_L + PLACED ( 4698 0 ) FS ;
    - u_inv_1_0 INVx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - u_inv_1_1 INVx1_ASAP7_75t_L + PLACED ( 162 270 ) N ;
    - u_inv_1_2 INVx1_ASAP7_75t_L + PLACED ( 324 270 ) N ;
    - u_inv_1_3 INVx1_ASAP7_75t_L + PLACED ( 486 270 ) N ;
    - u_inv_1_4 INVx1_ASAP7_75t_L + PLACED ( 648 270 ) N ;
    - u_inv_1_5 INVx1_ASAP7_75t_L + PLACED ( 810 270 ) N ;
    - u_inv_1_6 INVx1_ASAP7_75t_L + PLACED ( 972 270 ) N ;
    - u_inv_1_7 INVx1_ASAP7_75t_L + PLACED ( 1134 270 ) N ;
    - u_inv_1_8 INVx1_ASAP7_75t_L + PLACED ( 1296 270 ) N ;
    - u_inv_1_9 INVx1_ASAP7_75t_L + PLACED ( 1458 270 ) N ;
    - u_inv_1_10 INVx1_ASAP7_75t_L + PLACED ( 1620 270 ) N ;
    - u_inv_1_11 INVx1_ASAP7_75t_L + PLACED ( 1782 270 ) N ;
    - u_inv_1_12 INVx1_ASAP7_75t_L + PLACED ( 1944 270 ) N ;
    - u_inv_1_13 INVx1_ASAP7_75t_L + PLACED ( 2106 270 ) N ;
    - u_inv_1_14 INVx1_ASAP7_75t_L + PLACED ( 2268 270 ) N ;
    - u_inv_1_15 INVx1_ASAP7_75t_L + PLACED ( 2430 270 ) N ;
    - u_inv_1_16 INVx1_ASAP7_75t_L + PLACED ( 2592 270 ) N ;
    - u_inv_1_17 INVx1_ASAP7_75t_L + PLACED ( 2754 270 ) N ;
    - u_inv_1_18 INVx1_ASAP7_75t_L + PLACED ( 2916 270 ) N ;
    - u_inv_1_19 INVx1_ASAP7_75t_L + PLACED ( 3078 270 ) N ;
    - u_inv_1_20 INVx1_ASAP7_75t_L + PLACED ( 3240 270 ) N ;
    - u_inv_1_21 INVx1_ASAP7_75t_L + PLACED ( 3402 270 ) N ;
    - u_inv_1_22 INVx1_ASAP7_75t_L + PLACED ( 3564 270 ) N ;
    - u_inv_1_23 INVx1_ASAP7_75t_L + PLACED ( 3726 270 ) N ;
    - u_inv_1_24 INVx1_ASAP7_75t_L + PLACED ( 3888 270 ) N ;
    - u_inv_1_25 INVx1_ASAP7_75t_L + PLACED ( 4050 270 ) N ;
    - u_inv_1_26 INVx1_ASAP7_75t_L + PLACED ( 4212 270 ) N ;
    - u_inv_1_27 INVx1_ASAP7_75t_L + PLACED ( 4374 270 ) N ;
    - u_inv_1_28 INVx1_ASAP7_75t_L + PLACED ( 4536 270 ) N ;
    - u_inv_1_29 INVx1_ASAP7_75t_L + PLACED ( 4698 270 ) N ;
END COMPONENTS
END DESIGN
