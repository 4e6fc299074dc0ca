saturation
vdll12
bist_level
