# A comment of the ring node reworded, which changes no logic
s|^  // idle counter$|  // counter of idle cycles|
