s/^\(    - u_port5 pob_port + FIXED ( [0-9]* [0-9]* )\) FN ;$/\1 N ;/
