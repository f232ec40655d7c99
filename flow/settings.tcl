# Wakarusa-TXS flow settings, one file a stage so that make restarts from the stage that changed

foreach stage {common synth scan floorplan rules grid place route} {
    source [file join [file dirname [info script]] settings $stage.tcl]
}
