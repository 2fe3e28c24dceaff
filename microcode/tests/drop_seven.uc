; ----------------------------------------------------------------------------
; drop_seven.uc  Refused: a drop mark on start 7, which dispatch never finds
; ----------------------------------------------------------------------------
; expect: a dropped start must be an offset from 0 to 6
; expect: .start outside a handler
; expect: a bundle needs .start or .at first

.handler TEST INV_ACK base=0x000 drop=0,1,2,4,5,6,7

.start 3
        nop   end
