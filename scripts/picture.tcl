# Layout picture

# Run as: xvfb-run -a openroad -no_splash scripts/picture.tcl
# with KPM_ODB (database) and KPM_IMAGE (PNG) set. The picture is drawn
# inside the GUI's event loop, since save_image needs a drawn view.
read_db $::env(KPM_ODB)
gui::show "source [file dirname [info script]]/picture_view.tcl" false
exit
