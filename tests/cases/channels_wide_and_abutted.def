VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tbc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 379566 461160 ) ;

COMPONENTS 5 ;
- u_slice0 tbc_slice + PLACED ( 10000 349910 ) N ;
- u_slice1 tbc_slice + PLACED ( 10000 236660 ) N ;
- u_slice2 tbc_slice + PLACED ( 10000 115410 ) FS ;
- u_slice3 tbc_slice + PLACED ( 10000 10000 ) FS ;
- u_extract tbc_extract + PLACED ( 304084 160000 ) N ;
END COMPONENTS

END DESIGN
