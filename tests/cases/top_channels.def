VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 346000 0 ) ( 346000 299000 ) ( 70000 299000 ) ( 70000 359000 ) ( 0 359000 ) ;

COMPONENTS 5 ;
    - u_bank0 sf_bank + FIXED ( 6000 0 ) N ;
    - u_bank1 sf_bank + FIXED ( 88000 0 ) N ;
    - u_bank2 sf_bank + FIXED ( 186000 0 ) N ;
    - u_bank3 sf_bank + FIXED ( 268000 0 ) N ;
    - u_remap sf_remap + FIXED ( 0 299000 ) N ;
END COMPONENTS

END DESIGN
