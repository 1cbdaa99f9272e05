# Router's rule check of the changed layout

set lef_dir $::env(ECO_LEF_DIR)
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_def $::env(ECO_CHECK_DEF)

# Count every violation with all nets as regular wiring, and route nothing
detailed_route -check_only -output_drc $::env(ECO_CHECK_REPORT) -verbose 1
