VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN withdrawn_shape ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 3 ;
    - u_store_data_lo fakeregfile_32x46 + PLACED ( 20000 1000 ) N ;
    - u_store_data_hi fakeregfile_64x64 + PLACED ( 20000 20000 ) N ;
    - u_out BUFx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
END COMPONENTS
END DESIGN
