saturation
vdll12
