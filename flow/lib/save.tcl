proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog -remove_cells TAPCELL_ASAP7_75t_L $build/$name.v
}
