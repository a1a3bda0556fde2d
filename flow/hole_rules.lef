# Minimum enclosed (hole) areas on met3, met4 and met5, as the kit's sign-off
# DRC deck states them (rules m3.7, m4.7 and m5.7). The platform's technology
# LEF gives only met1 and met2 a MINENCLOSEDAREA, so without this file the
# router can close a hole under the limit with a net's own wires and via pads.
# Read by the router as a file of further rules (tools/hole_rules.tcl); it
# restates three limits and holds nothing else of a technology LEF.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER met3
  TYPE ROUTING ;
  MINENCLOSEDAREA 0.2 ;
END met3

LAYER met4
  TYPE ROUTING ;
  MINENCLOSEDAREA 0.2 ;
END met4

LAYER met5
  TYPE ROUTING ;
  MINENCLOSEDAREA 0.14 ;
END met5

END LIBRARY
