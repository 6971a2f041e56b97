source $::env(FLOW_DIR)/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_master.lef
read_def $::env(PICTURE_DEF)

# cells and macros over the outline, without the grid
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Shape\ Types/Pins false} \
  $::env(PICTURE_PNG)
