s/    own := ring\[0\].lost;/    own := 0;/
