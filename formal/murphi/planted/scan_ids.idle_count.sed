/^function head_count/,/^end;/s/  if ring\[0\].marker then/  if ring[0].marker \& !ring[0].named then/
