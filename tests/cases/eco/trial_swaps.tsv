target	kind
_085011_	swap
_078451_	swap
_069375_	swap
_101970_	swap
_072009_	swap
_097842_	swap
