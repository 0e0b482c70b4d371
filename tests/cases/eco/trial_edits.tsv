target	kind
_003640_	buf
_053721_	buf
_044356_	buf
_025407_	inv2
_000851_	inv2
