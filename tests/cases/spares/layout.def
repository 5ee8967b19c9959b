VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nlf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 11 ;
    - spare_x0y0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - spare_x0y0_inv INVx2_ASAP7_75t_R + PLACED ( 10162 10000 ) N ;
    - spare_x0y0_buf BUFx2_ASAP7_75t_R + PLACED ( 10378 10000 ) N ;
    - spare_x0y0_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 10648 10000 ) N ;
    - spare_x0y0_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 10972 10000 ) N ;
    - spare_x0y0_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 11296 10000 ) N ;
    - spare_x0y0_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 11944 10000 ) N ;
    - spare_x0y0_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 12484 10000 ) N ;
    - spare_x0y0_sdfh SDFHx1_ASAP7_75t_R + PLACED ( 13024 10000 ) N ;
    - spare_x0y0_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 14374 10000 ) N ;
    - u_core.state_q DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 20000 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_x0y0_tielo_net ( spare_x0y0_tielo L ) ( spare_x0y0_inv A ) ( spare_x0y0_buf A ) ( spare_x0y0_nand2 A ) ( spare_x0y0_nand2 B ) ( spare_x0y0_nor2 A ) ( spare_x0y0_nor2 B ) ( spare_x0y0_xor2 A ) ( spare_x0y0_xor2 B ) ( spare_x0y0_aoi22 A1 ) ( spare_x0y0_aoi22 A2 ) ( spare_x0y0_aoi22 B1 ) ( spare_x0y0_aoi22 B2 ) ( spare_x0y0_oai22 A1 ) ( spare_x0y0_oai22 A2 ) ( spare_x0y0_oai22 B1 ) ( spare_x0y0_oai22 B2 ) ( spare_x0y0_sdfh CLK ) ( spare_x0y0_sdfh D ) ( spare_x0y0_sdfh SE ) ( spare_x0y0_sdfh SI ) + USE SIGNAL ;
    - core_clk ( u_core.state_q CLK ) + USE SIGNAL ;
END NETS
END DESIGN
