VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iocu ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
