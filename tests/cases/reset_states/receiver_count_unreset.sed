/^ *count <= 2'd0;$/d
