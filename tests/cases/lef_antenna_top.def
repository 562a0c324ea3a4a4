# Written for the project: a test top level with one instance of the macro and two input nets on
# Metal3, one 400.4 um long into s_axis_tdata[0] and one 20.4 um long into s_axis_tdata[1]. With the
# macro's antenna values, the long net breaks the kit's cumulative ratio of 200 and the short one does not.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lef_antenna_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2200000 1400000 ) ;
COMPONENTS 1 ;
    - u_macro kestrel_dbf + PLACED ( 400000 0 ) N ;
END COMPONENTS
PINS 2 ;
    - long_in + NET long_in + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 254520 ) N ;
    - short_in + NET short_in + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 380100 256200 ) N ;
END PINS
NETS 2 ;
    - long_in ( PIN long_in ) ( u_macro s_axis_tdata[0] )
      + ROUTED Metal3 ( 0 254520 ) ( 400400 * ) ;
    - short_in ( PIN short_in ) ( u_macro s_axis_tdata[1] )
      + ROUTED Metal3 ( 380000 256200 ) ( 400400 * ) ;
END NETS
END DESIGN
