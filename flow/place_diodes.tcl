# ahead of global placement: a fixed (FIRM) antenna diode beside each SRAM input (flow/macro_diodes.tcl)
source flow/setup.tcl
source flow/macro_diodes.tcl
fix_macro_input_diodes MACRO_PIN_DIODE
global_connect
