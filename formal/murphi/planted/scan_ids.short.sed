s/    own := 1;/    own := 0;/
