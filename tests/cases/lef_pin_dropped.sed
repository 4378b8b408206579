# Abstract without the request valid pin
/^  PIN req_valid$/,/^  END req_valid$/d
