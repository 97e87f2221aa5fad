s/freed\[v\] := plus(freed\[v\], used\[v\]);/freed[v] := freed[v];/
