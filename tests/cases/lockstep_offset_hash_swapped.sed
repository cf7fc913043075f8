# The last XNOR of the hash behind lane 1's offset[0] becomes an XOR. It shows only once the
# engine hashes /32 leaves into a range of more than one word, never straight after reset.
s/^\( *\)XNOR2\(x[0-9p]*_ASAP7_75t_[RLS]*\) _34470_ /\1XOR2\2 _34470_ /
