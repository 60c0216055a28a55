s/ \(SDFHx[0-9]\)_ASAP7_75t_R / \1_ASAP7_75t_SL /
