# Picture of a database's clock buffers and clock wires alone, with the display options of the
# final report's clock picture (flow/report.tcl). DB names the database and PIC the picture.
# Used for the routed tree of the eighth top build: DB=build/flow/hopea_pwe/6_3_route.odb.
read_db $::env(DB)
save_image -width 1600 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Instances/StdCells/Combinational false} \
  -display_option {Instances/StdCells/Sequential false} $::env(PIC)
