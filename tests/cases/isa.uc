; ----------------------------------------------------------------------------
; isa.uc  Test handlers for the bitfield, branch and read operations
; ----------------------------------------------------------------------------

; ===========================================================================
; BITS
; ===========================================================================

; Results leave in the line field of RETRY messages, 26 bits at a time.

.handler BITS 0x20 base=0x100 noprefetch

; Operands from the line, requester, ack and txn fields of the header
.start 0
        ext   rd=r1 a=hh:2 len=26
      | ext   rd=r2 a=hl:40 len=24
        ins   rd=r1 a=r2 b=r1:26 len=24
      | ins   rd=r2 a=hh:28 b=r2:24 len=8
        ins   rd=r1 a=hh:28 b=r1:50 len=8
      | ins   rd=r2 a=hh:2 b=r2:32 len=26
        ins   rd=r1 a=hl:40 b=r1:58 len=6
      | ins   rd=r2 a=hh:8 b=r2:58 len=6

; Operands as built
        send  type=RETRY to=src ack line=b b=r1:0
        send  type=RETRY to=src ack line=b b=r1:26
        send  type=RETRY to=src ack line=b b=r1:52
        send  type=RETRY to=src ack line=b b=r2:0
        send  type=RETRY to=src ack line=b b=r2:26
        send  type=RETRY to=src ack line=b b=r2:52

; EXT
        ext   rd=r3 a=r1:13 len=26
      | ext   rd=r0 a=r2:60 len=10
        send  type=RETRY to=src ack line=b b=r3:0
      | ext   rd=r3 a=r2:7 len=40
        send  type=RETRY to=src ack line=b b=r0:0
        send  type=RETRY to=src ack line=b b=r3:0
        send  type=RETRY to=src ack line=b b=r3:26

; INS, with a field shorter than its length and one past bit 63
        ins   rd=r3 a=r2:5 b=r1:20 len=10
      | ins   rd=r0 a=r2:50 b=r1:10 len=20
        send  type=RETRY to=src ack line=b b=r3:0
        send  type=RETRY to=src ack line=b b=r3:26
        send  type=RETRY to=src ack line=b b=r3:52
      | ins   rd=r3 a=r1:10 b=r2:60 len=10
        send  type=RETRY to=src ack line=b b=r0:0
        send  type=RETRY to=src ack line=b b=r0:26
        send  type=RETRY to=src ack line=b b=r0:52
      | ins   rd=r0 a=r1 b=r2 len=64
        send  type=RETRY to=src ack line=b b=r3:0
        send  type=RETRY to=src ack line=b b=r3:26
        send  type=RETRY to=src ack line=b b=r3:52
      | ins   rd=r3 a=imm:4 imm=0xA5C3 b=r1:40 len=16
        send  type=RETRY to=src ack line=b b=r0:0
        send  type=RETRY to=src ack line=b b=r0:26
        send  type=RETRY to=src ack line=b b=r0:52
        send  type=RETRY to=src ack line=b b=r3:0
        send  type=RETRY to=src ack line=b b=r3:26
        send  type=RETRY to=src ack line=b b=r3:52

; MASK, one-hot: fields that reach or pass 64 give zero
        mask  rd=r3 a=r1:0 len=7 one
      | mask  rd=r0 a=r2:1 len=7 one
        send  type=RETRY to=src ack line=b b=r3:0
        send  type=RETRY to=src ack line=b b=r3:26
        send  type=RETRY to=src ack line=b b=r3:52
      | mask  rd=r3 a=r1:58 len=6 one
        send  type=RETRY to=src ack line=b b=r0:0
        send  type=RETRY to=src ack line=b b=r0:26
        send  type=RETRY to=src ack line=b b=r0:52
      | mask  rd=r0 a=r2:0 len=6 one
        send  type=RETRY to=src ack line=b b=r3:0
        send  type=RETRY to=src ack line=b b=r3:26
        send  type=RETRY to=src ack line=b b=r3:52
      | mask  rd=r3 a=r1:20 len=64 one
        send  type=RETRY to=src ack line=b b=r0:0
        send  type=RETRY to=src ack line=b b=r0:26
        send  type=RETRY to=src ack line=b b=r0:52
      | mask  rd=r0 a=r2:3 len=9 one
        send  type=RETRY to=src ack line=b b=r3:0
        send  type=RETRY to=src ack line=b b=r3:26
        send  type=RETRY to=src ack line=b b=r3:52
      | mask  rd=r3 a=r1:5 len=8 one
        send  type=RETRY to=src ack line=b b=r0:0
        send  type=RETRY to=src ack line=b b=r0:26
        send  type=RETRY to=src ack line=b b=r0:52
        send  type=RETRY to=src ack line=b b=r3:0
        send  type=RETRY to=src ack line=b b=r3:26
        send  type=RETRY to=src ack line=b b=r3:52

; MASK, a field of ones
        mask  rd=r3 a=r1 pb=0 len=64 field
      | mask  rd=r0 a=r1 pb=3 len=10 field
        send  type=RETRY to=src ack line=b b=r3:0
        send  type=RETRY to=src ack line=b b=r3:26
        send  type=RETRY to=src ack line=b b=r3:52
      | mask  rd=r3 a=r1 pb=60 len=8 field
        send  type=RETRY to=src ack line=b b=r0:0
      | mask  rd=r0 a=r1 pb=63 len=1 field
        send  type=RETRY to=src ack line=b b=r3:52
        send  type=RETRY to=src ack line=b b=r0:52

; LOGIC
        logic rd=r3 a=r1 b=r2 and
      | logic rd=r0 a=r1 b=r2 or
        send  type=RETRY to=src ack line=b b=r3:0
        send  type=RETRY to=src ack line=b b=r3:26
        send  type=RETRY to=src ack line=b b=r3:52
      | logic rd=r3 a=r1 b=r2 andn
        send  type=RETRY to=src ack line=b b=r0:0
        send  type=RETRY to=src ack line=b b=r0:26
        send  type=RETRY to=src ack line=b b=r0:52
      | logic rd=r0 a=r1 b=r2 xor
        send  type=RETRY to=src ack line=b b=r3:0
        send  type=RETRY to=src ack line=b b=r3:26
        send  type=RETRY to=src ack line=b b=r3:52
        send  type=RETRY to=src ack line=b b=r0:0
        send  type=RETRY to=src ack line=b b=r0:26
        send  type=RETRY to=src ack line=b b=r0:52

; LOW, lowest set bit and its clearing
        low   rd=r3 a=r1 index
      | low   rd=r0 a=r2 index
        send  type=RETRY to=src ack line=b b=r3:0
      | low   rd=r3 a=imm imm=0 index
        send  type=RETRY to=src ack line=b b=r0:0
      | low   rd=r0 a=imm imm=0x8000 index
        send  type=RETRY to=src ack line=b b=r3:0
      | low   rd=r3 a=r1 clear
        send  type=RETRY to=src ack line=b b=r0:0
      | low   rd=r0 a=r2 clear
        send  type=RETRY to=src ack line=b b=r3:0
        send  type=RETRY to=src ack line=b b=r3:26
        send  type=RETRY to=src ack line=b b=r3:52
      | low   rd=r3 a=imm imm=0 clear
        send  type=RETRY to=src ack line=b b=r0:0
        send  type=RETRY to=src ack line=b b=r0:26
        send  type=RETRY to=src ack line=b b=r0:52
        send  type=RETRY to=src ack line=b b=r3:0

; CNT
        cnt   rd=r3 a=r1 len=64
      | cnt   rd=r0 a=r2:7 len=20
        send  type=RETRY to=src ack line=b b=r3:0
      | cnt   rd=r3 a=r1:50 len=14
        send  type=RETRY to=src ack line=b b=r0:0
      | cnt   rd=r0 a=r2:63 len=1
        send  type=RETRY to=src ack line=b b=r3:0
      | cnt   rd=r3 a=r1:40 len=64
        send  type=RETRY to=src ack line=b b=r0:0
        send  type=RETRY to=src ack line=b b=r3:0

; Context word: core number and stop mask of the sender
        ext   rd=r3 a=cx:32 len=7
      | ext   rd=r0 a=cx len=32
        send  type=RETRY to=src ack line=b b=r3:0
        send  type=RETRY to=src ack line=b b=r0:0
        send  type=RETRY to=src ack line=b b=r0:26

; DRD of the header's line
        drd   rd=r3 a=hh:2
        send  type=RETRY to=src ack line=b b=r3:0
        send  type=RETRY to=src ack line=b b=r3:26
        send  type=RETRY to=src ack line=b b=r3:52

; BR: r0 gets one bit for every slot that ran
        ext   rd=r0 a=imm imm=0 len=16
        br    to=bits_b1 eq a=r1:3 b=r2:3 len=2
      | ins   rd=r0 a=imm imm=1 b=r0:0 len=1
        ins   rd=r0 a=imm imm=1 b=r0:1 len=1
bits_b1:
        br    to=bits_b2 ne a=r1:40 b=r2:40 len=1 cancel
      | ins   rd=r0 a=imm imm=1 b=r0:2 len=1
        ins   rd=r0 a=imm imm=1 b=r0:3 len=1
bits_b2:
        br    to=bits_b3 eq a=r1:0 b=imm imm=2 len=2
        ins   rd=r0 a=imm imm=1 b=r0:4 len=1
bits_b3:
        br    to=bits_b4 always cancel
      | ins   rd=r0 a=imm imm=1 b=r0:5 len=1
        ins   rd=r0 a=imm imm=1 b=r0:6 len=1
bits_b4:
        br    to=bits_b5 eq a=r1:60 b=r2:60 len=8 cancel
      | ins   rd=r0 a=imm imm=1 b=r0:7 len=1
        ins   rd=r0 a=imm imm=1 b=r0:8 len=1
bits_b5:
        br    to=bits_b6 ne a=r2:20 b=imm imm=5 len=3
        ins   rd=r0 a=imm imm=1 b=r0:9 len=1
bits_b6:
        send  type=RETRY to=src ack line=b b=r0:0

; A taken branch overrides END
        br    to=bits_last eq a=r1:5 b=r2:5 len=1
      | ins   rd=r0 a=imm imm=1 b=r0:10 len=1 end
bits_last:
        send  type=RETRY to=src ack line=b b=r0:0 end

; ===========================================================================
; PROBE
; ===========================================================================

; A response that asks for a line buffer. Each start sends its own number
; and the buffer-valid bit of its context word.

.handler PROBE 0xB1 base=0x180 alloc

.start 0
        ext   rd=r1 a=cx:46 len=1
        ins   rd=r1 a=imm imm=0 b=r1:4 len=4
        send  type=RETRY to=src ack line=b b=r1 end

.start 1
        ext   rd=r1 a=cx:46 len=1
        ins   rd=r1 a=imm imm=1 b=r1:4 len=4
        send  type=RETRY to=src ack line=b b=r1 end

.start 2
        ext   rd=r1 a=cx:46 len=1
        ins   rd=r1 a=imm imm=2 b=r1:4 len=4
        send  type=RETRY to=src ack line=b b=r1 end

.start 3
        ext   rd=r1 a=cx:46 len=1
        ins   rd=r1 a=imm imm=3 b=r1:4 len=4
        send  type=RETRY to=src ack line=b b=r1 end

.start 4
        ext   rd=r1 a=cx:46 len=1
        ins   rd=r1 a=imm imm=4 b=r1:4 len=4
        send  type=RETRY to=src ack line=b b=r1 end

.start 5
        ext   rd=r1 a=cx:46 len=1
        ins   rd=r1 a=imm imm=5 b=r1:4 len=4
        send  type=RETRY to=src ack line=b b=r1 end

.start 6
        ext   rd=r1 a=cx:46 len=1
        ins   rd=r1 a=imm imm=6 b=r1:4 len=4
        send  type=RETRY to=src ack line=b b=r1 end
