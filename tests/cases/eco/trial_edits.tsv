target	kind
_003640_	buf
_011649_	buf
_000851_	buf
_025407_	inv2
_016771_	inv2
