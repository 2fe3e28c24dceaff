; ----------------------------------------------------------------------------
; no_start.uc  Refused: a handler without every start offset
; ----------------------------------------------------------------------------
; expect: handler TEST has no start 6

.handler TEST GETS base=0x000

.start 0
        nop   end
.start 1
        nop   end
.start 2
        nop   end
.start 3
        nop   end
.start 4
        nop   end
.start 5
        nop   end
