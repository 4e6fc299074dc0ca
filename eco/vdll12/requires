saturation
