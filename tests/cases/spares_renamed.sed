# A layout without spare groups: every spare cell and tie net loses its spare_ name
s/\([ (]\)spare_\([0-9][0-9]*_\)/\1kept_\2/g
