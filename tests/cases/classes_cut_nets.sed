# A layout cut off inside its NETS section
/^END NETS/,$d
