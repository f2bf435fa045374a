# Chain 2 has the wrong scan_out inversion.
/^chain 2 /{
s/scan_out_inverted 0$/scan_out_inverted 1/
t
s/scan_out_inverted 1$/scan_out_inverted 0/
}
