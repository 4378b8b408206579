# expect: no worst-drop line for VSS
/^drop: VSS worst /d
