# ============================================================================
# withdrawn_macro_odb.tcl
# Writes a database holding the withdrawn 256x128 macro
# ============================================================================

# A one-layer LEF and a one-component DEF, both written next to the database
set out $::env(WITHDRAWN_ODB)
set lef [file rootname $out].lef
set def [file rootname $out].def

set channel [open $lef w]
puts $channel {VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MANUFACTURINGGRID 0.001 ;
LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
END M1
MACRO fakeram_256x128
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 40 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0 1 0.2 1.018 ;
    END
  END clk
END fakeram_256x128
END LIBRARY}
close $channel

set channel [open $def w]
puts $channel {VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN withdrawn_macro ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
COMPONENTS 1 ;
  - u_ram fakeram_256x128 + PLACED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN}
close $channel

read_lef $lef
read_def $def
write_db $out
