# Final database and netlist of the metal-only revision

source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

# Read the spliced DEF, the layout of record
read_layouts
read_def $layout_dir/final.def
puts "stage input $layout_dir/final.def"
save_stage 4_final
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $layout_dir/final.v
