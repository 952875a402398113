# ----------------------------------------------------------------------------
# spares_no_nets.def : two full spare groups and no NETS section
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 0 ) ( 30000 12000 ) ( 0 12000 ) ;
COMPONENTS 28 ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + FIRM ( 5000 5000 ) N ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_L + FIRM ( 5300 5000 ) N ;
    - spare_0_nand2_1 NAND2x1_ASAP7_75t_L + FIRM ( 5600 5000 ) N ;
    - spare_0_nor2_0 NOR2x1_ASAP7_75t_L + FIRM ( 5900 5000 ) N ;
    - spare_0_nor2_1 NOR2x1_ASAP7_75t_L + FIRM ( 6200 5000 ) N ;
    - spare_0_inv_0 INVx2_ASAP7_75t_L + FIRM ( 6500 5000 ) N ;
    - spare_0_inv_1 INVx2_ASAP7_75t_L + FIRM ( 6800 5000 ) N ;
    - spare_0_aoi22 AOI22x1_ASAP7_75t_L + FIRM ( 7100 5000 ) N ;
    - spare_0_oai22 OAI22x1_ASAP7_75t_L + FIRM ( 7400 5000 ) N ;
    - spare_0_buf BUFx4_ASAP7_75t_L + FIRM ( 7700 5000 ) N ;
    - spare_0_flop DFFHQNx1_ASAP7_75t_L + FIRM ( 8000 5000 ) N ;
    - spare_1_tie TIELOx1_ASAP7_75t_L + FIRM ( 25000 5000 ) N ;
    - spare_1_nand2_0 NAND2x1_ASAP7_75t_L + FIRM ( 25300 5000 ) N ;
    - spare_1_nand2_1 NAND2x1_ASAP7_75t_L + FIRM ( 25600 5000 ) N ;
    - spare_1_nor2_0 NOR2x1_ASAP7_75t_L + FIRM ( 25900 5000 ) N ;
    - spare_1_nor2_1 NOR2x1_ASAP7_75t_L + FIRM ( 26200 5000 ) N ;
    - spare_1_inv_0 INVx2_ASAP7_75t_L + FIRM ( 26500 5000 ) N ;
    - spare_1_inv_1 INVx2_ASAP7_75t_L + FIRM ( 26800 5000 ) N ;
    - spare_1_aoi22 AOI22x1_ASAP7_75t_L + FIRM ( 27100 5000 ) N ;
    - spare_1_oai22 OAI22x1_ASAP7_75t_L + FIRM ( 27400 5000 ) N ;
    - spare_1_buf BUFx4_ASAP7_75t_L + FIRM ( 27700 5000 ) N ;
    - spare_1_flop DFFHQNx1_ASAP7_75t_L + FIRM ( 28000 5000 ) N ;
    - _0_ INVx1_ASAP7_75t_R + PLACED ( 3000 8000 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 7000 8000 ) N ;
    - _2_ INVx1_ASAP7_75t_R + PLACED ( 11000 8000 ) N ;
    - _3_ INVx1_ASAP7_75t_R + PLACED ( 15000 8000 ) N ;
    - _4_ INVx1_ASAP7_75t_R + PLACED ( 19000 8000 ) N ;
    - _5_ INVx1_ASAP7_75t_R + PLACED ( 23000 8000 ) N ;
END COMPONENTS
END DESIGN
