VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 419796 408510 ) ;
COMPONENTS 8 ;
    - u_slice_0 flc_slice + FIXED ( 7344 228960 ) N ;
    - u_slice_1 flc_slice + FIXED ( 111024 228960 ) N ;
    - u_slice_2 flc_slice + FIXED ( 214704 228960 ) N ;
    - u_slice_3 flc_slice + FIXED ( 320976 228960 ) N ;
    - u_slice_4 flc_slice + FIXED ( 7344 4320 ) FS ;
    - u_slice_5 flc_slice + FIXED ( 111024 4320 ) FS ;
    - u_slice_6 flc_slice + FIXED ( 214704 4320 ) N ;
    - u_slice_7 flc_slice + FIXED ( 318384 4320 ) FS ;
END COMPONENTS
END DESIGN
