Plan
